Base revision r13: the first one-call release run, stopped in the base revision's route
=======================================================================================

This run was to be release 1.1: one call of

.. code-block:: text

   make signoff THREADS=7 SIGNOFF_ARGS=--record

in a fresh clone of commit 7793f19 beside the locked limits, with ROUTE_THREADS at its default of 12. It
started at 19:28 UTC on 2026-12-25. Both revisions went through placement, clock tree and global route
side by side, and the base revision then started its detailed route at 20:04. The route was still in its
fourth iteration at 23:31, when the call was stopped by mistake: a watch script, meant to stop the call
once the base revision's ECO stage had ended, matched its pattern ``^exit`` on the line ``exit $status``
that make echoes from the Makefile's recipe, and ended the call's process group at once. No database of
the route was written. Run final-r9 is the final revision's part of the same call, which ended at global
route.

Even had it run on, the call could not have ended in reasonable time. The route's first three iterations
took 3 hours 7 minutes, against 5,411 s (1.5 hours) for the whole route of run base-r10 and 6,283 s of
run base-r11, so the base route alone would have taken about 3.5 hours, and the call about 9.

Front end
---------

The placement, tree and global-route stages repeated runs base-r12 and final-r8 exactly, as their stage
inputs are the same: setup +0.52 and +0.72 ps and hold +5.08 and +5.04 ps after global route, no
overflow, 24.63% and 25.68% of the routing resources, and 16,009 and 15,527 decap cells (3,197 and 3,065
um2, 21.0% and 20.3% of the free sites). Both revisions ran side by side with 7 threads each:

=================== ======================= =======================
Stage               base-r13                final-r9
=================== ======================= =======================
Synthesis           134 s, 0.5 GiB          136 s, 0.5 GiB
Floorplan and grid  50 s, 0.9 GiB           52 s, 0.9 GiB
Placement           472 s, 3.2 GiB          466 s, 3.1 GiB
Clock tree          553 s, 2.6 GiB          575 s, 2.5 GiB
Global route        696 s, 3.5 GiB          884 s, 3.4 GiB
=================== ======================= =======================

The global route itself took 312 and 476 s side by side, where runs base-r12 and final-r8 took 129 and
208 s alone.

Detailed route
--------------

The router's own lines for each iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27999.
   [INFO DRT-0267] cpu time = 11:02:15, elapsed time = 00:57:50, memory = 39132.02 (MB), peak = 41420.63 (MB)
   [INFO DRT-0199]   Number of violations = 3137.
   [INFO DRT-0267] cpu time = 14:44:44, elapsed time = 01:16:46, memory = 40555.43 (MB), peak = 43709.10 (MB)
   [INFO DRT-0199]   Number of violations = 1879.
   [INFO DRT-0267] cpu time = 10:07:19, elapsed time = 00:52:48, memory = 39972.79 (MB), peak = 43709.10 (MB)
       Completing 70% with 793 violations.
       elapsed time = 00:17:39, memory = 42333.14 (MB).

========================== ===================== ===================== =====================
Iteration                  base-r4 (no decap)    base-r11 (decap)      base-r13
========================== ===================== ===================== =====================
0                          28,524, 34 min        29,120                27,999, 58 min
1                          2,721, 45 min                               3,137, 77 min
2                          1,409, 25 min                               1,879, 53 min
3                          33, 12 min                                  793 at 70%, 18 min
Whole route                7,095 s               6,283 s               stopped after 12,450 s
Router peak                40.7 GB               44,116 MB             43,709 MB so far
========================== ===================== ===================== =====================

Each iteration kept all 12 threads busy (the first used 11 hours of CPU time in 58 minutes), and the
machine showed no memory pressure (no page reclaim, no stall in /proc/pressure/memory), so the time is
the router's own work. Its first iteration left fewer violations than run base-r11's, but each iteration
took 1.7 to 2.1 times as long as the same iteration of run base-r4. Between runs base-r11 and base-r13
the global route changed in two ways: it now weighs wire resistance (``-resistance_aware``), which moves
clock wire from M5 to M6 and M7, and the spares' supplies are joined, which adds no routed net.

The same global-route database was then routed once more in a scratch session: global route again
without ``-resistance_aware`` (79 s, 964,823 um against 962,069 um, 24.68% of the resources against
24.63%), then the detailed route's first iteration at 12 threads, stopped at 60% to keep the time:

=========================== ======================== ========================
Share of the first          base-r13, resistance-    the same database, plain
iteration                   aware guides             guides
=========================== ======================== ========================
10%                         4:15, 16.1 GB            3:18, 17.5 GB
30%                         12:47, 32.1 GB           10:42, 33.5 GB
50%                         19:27, 34.8 GB           16:11, 35.8 GB
60%                         31:17, 35.5 GB           26:59, 36.5 GB
=========================== ======================== ========================

The plain guides route about 14% faster at the same share, with as much memory, so the option accounts
for only a small part of the gap to runs base-r4 and base-r11. The rest is not explained. The runs
before base-r13 ran on another machine of the same kind, whose processor was not recorded (this one is
an Intel Xeon at 2.00 GHz with 15 cores), so a slower processor is not ruled out. The global route
itself points the same way: 312 and 476 s here with both revisions side by side, against 129 and 208 s
alone in runs base-r12 and final-r8.

Processor speed
---------------

On 2026-12-26 the global-route stage of this run was repeated alone on the same machine, from the run's
own tree database, with nothing else running: the global route took 265 s, against 129 s in run base-r12
on the same inputs, and gave the same result (962,069 um, 24.63% of the resources, no overflow). That
step runs on one thread, so this machine takes about 2.05 times as long for the same work as the machine
of run base-r12. That accounts for the route's 1.7 to 2.1 times: the route is not slower, the processor
is.

What the release needs
----------------------

At this route time, the call's critical path is about 9 hours: 40 minutes to global route, two routes of
about 3.5 hours and their ECO stages in turn, then about an hour of finishing, sign-off runs and checks.
Release 1.1 needs a faster route before it can be made in one call. What to do next, in this order:

- time a fixed piece of work on this machine against the records (the global-route stage of run
  base-r12 alone, 129 s there) to tell a slower processor from a slower route (done: section Processor
  speed; the route was then made faster in run base-r14);
- if the route itself is slower, route the plain guides to the end and compare the iterations after the
  first, which took the most time here;
- let the router take 14 threads when nothing runs beside it;
- let each revision's own checks run beside its sign-off run, since they share no files.

Not done in this run
--------------------

Detailed route of the base revision to its end, both ECO stages, finishing, the sign-off runs, the hand-off
views, the own checks and their self-tests, the SRAM clock and scan-enable reports, and the comparisons of
pins and netlists. The changes of commits 406ae3e to 7793f19 (the per-revision locks at the end of
``make signoff``, and the per-revision work folders of the four-state check and the floorplan check's
self-test) have therefore not run inside ``make signoff``. The floorplan check's self-test was run with its
new work folder on a placed database of the base revision (``make check-selftest``, PASS with all 14
cases), and the four-state check with ``--work`` on the RTL (``xcheck.py --rtl-only``, PASS).
