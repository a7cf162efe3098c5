Base revision r14: global route with more of M2 and M3 held back, routed and through sign-off
=============================================================================================

This run takes the base revision of release 1.1's flow through detailed route, the ECO stage and the
sign-off target of one revision, with the global router's layer adjustments raised on M2 from 0.5 to 0.65
and on M3 from 0.35 to 0.45 (commit 8b2f7e4), to see what the change does to the router's time, and to run
the stages after the route on the flow as it now stands. It ran on 2026-12-26 on the same machine as run
base-r13, in a fresh clone of commit 8b2f7e4 beside the locked limits, with one call:

.. code-block:: text

   make signoff-revision REV=base THREADS=7 SIGNOFF_ARGS=--record

Before the call, the build folder of run base-r13 was copied into the clone. The stages' inputs up to the
clock tree are the same bytes in both commits, so make took synthesis, floorplan, placement and tree from
run base-r13 as they were and started at the global-route stage, whose script had changed. ROUTE_THREADS
stayed at its default of 12, as in run base-r13, so that the route times compare. The final revision was
not run.

.. image:: images/base-r14-route.png
   :width: 480
   :alt: Routed base revision of run base-r14: SRAMs in orange, flops in blue, spare clusters in green,
         decap in pale green, the keep-out in red and the corridor in magenta

Processor
---------

This machine takes about twice as long as the one of the runs up to base-r12. The global-route stage of run
base-r13, repeated alone on its own tree database with nothing else running, routed in 265 s, against 129 s
for the same inputs in run base-r12, with the same result (962,069 um, 24.63% of the resources). That step
runs on one thread. Route times below therefore compare with run base-r13 only, which ran here.

Global route
------------

=============================== ======================== ========================
Figure at global route          base-r13 (M2 0.5, M3     base-r14 (M2 0.65, M3
                                0.35)                    0.45)
=============================== ======================== ========================
M2 demand, share of its         273,822, 45.9%           201,890, 52.1%
resources
M3 demand, share                435,285, 40.4%           391,980, 44.6%
M4 demand, share                291,756, 29.2%           346,103, 34.6%
M5 demand, share                130,369, 12.0%           172,701, 15.9%
Wire length, overflow           962,069 um, 0            963,722 um, 0
Setup, hold after repair        +0.52 ps, +5.08 ps       +0.80 ps, +5.02 ps
Hold buffers                    46                       48
Decap                           16,009 cells, 3,197 um2  16,002 cells, 3,196 um2
Stage time, peak                696 s (side by side),    578 s (alone), 3.5 GiB
                                3.5 GiB
=============================== ======================== ========================

The final revision's global-route stage was run on the same flow in the same clone while the base
revision was in its ECO stage (``make global-route REV=final THREADS=2``, run final-r10), from run final-r9's
tree database:

=============================== ======================== ========================
Figure at global route          final-r9 (M2 0.5, M3     final-r10 (M2 0.65, M3
                                0.35)                    0.45)
=============================== ======================== ========================
M2 demand, share                286,426, 48.1%           209,129, 54.1%
M3 demand, share                466,007, 43.3%           417,869, 47.5%
Wire length, overflow           1,003,441 um, 0          1,004,964 um, 0
Setup, hold after repair        +0.72 ps, +5.04 ps       +0.32 ps, +5.03 ps
Hold buffers                    74                       81
Decap                           15,527 cells, 3,065 um2  15,540 cells, 3,066 um2
=============================== ======================== ========================

The final revision was not routed in detail.

Detailed route
--------------

The router's own lines, at 12 threads in both runs:

=========== ======================== ======================== ==================
Iteration   base-r13                 base-r14                 change of time
=========== ======================== ======================== ==================
0           27,999, 57:50            25,850, 40:58            -29%
1           3,137, 76:46             2,832, 61:19             -20%
2           1,879, 52:48             1,347, 42:16             -20%
3           793 at 70% after 17:39   13, 24:11
4 to 6                               1, 1 and 0, 4:04 and
                                     less
Whole route stopped after 12,450 s   10,822 s, clean
Peak        43,709 MB                44,888 MB (43.8 GiB by
                                     the stage's own count)
=========== ======================== ======================== ==================

The route came out clean after seven iterations in 3 hours 0 minutes, where run base-r13 had spent 3
hours 27 minutes on its first three and a part of its fourth. Iterations 0 to 2 took 20 to 29% less time
and each left fewer violations. The router's peak rose by 1.2 GB to 44,888 MB; about 3.5 GB of the
machine's memory was free at the peak, and nothing else ran beside it.

After the first iteration, base-r13 left 15,109 violations on M2 and 5,839 on M3; base-r14 left 13,117
and 5,169. Most of those on M2 are end-of-line keep-out (6,006) and rechecks (5,265) around pin access,
which the global route's adjustments reach only in part.

ECO stage
---------

The stage's own lines:

.. code-block:: text

   eco: setup -5.35 ps, hold -5.60 ps, 14 slew and 0 capacitance violations
   eco: round 1, 1 decap cells (0.3 um2) removed beside 21 new or resized cells
   eco: round 1, 21 cells added, moved or resized, 39 nets to reroute
   eco: unrouted net2493, whose pin u_loop.d2_digits_10\[8\]$_DFF_P_/SE had no access point
   eco: 46 routing violations after step {14 0 3 8 0 8 0.95 3 1}
   eco: 0 routing violations after step {7 -3 8 8 32 8 0.95 0 1}
   eco: round 1, 0 routing violations left in the router
   eco: round 1 took 1368 s
   eco: setup 3.73 ps, hold 2.20 ps, 0 slew and 0 capacitance violations
   eco: round 2, nothing left to repair
   flow: 5_3_eco took 1609 s, peak 27.0 GiB

The routed database read setup -5.35 ps and hold -5.60 ps on its extraction, with 14 slew misses; one
round of repair (6 buffers on 3 slew nets, 15 hold buffers) left +3.73 ps and +2.20 ps and no slew or
capacitance miss. The router stopped once with DRT-1231 on the SE pin of u_loop.d2_digits_10[8], which
had no access point; the stage unrouted that pin's net and routed again, as it is written to.

Finishing
---------

The finishing stage took 776 s (peak 2.4 GiB). Its last report, on an extraction in a session of its own,
read the ECO stage's figures in the functional mode, setup +3.730 ps at SS and hold +2.201 ps at FF, and
in shift mode setup +481 ps and hold +2.781 ps (FF, exit_token[28] to head_token[50]). In shift mode it
printed, as written, that 10,935 register clock pins behind clock gates with SE held high get no rising
edge in the kit's Liberty and are timed by sign-off only.

Release 1.0's finishing report on this database
-----------------------------------------------

Release 1.0's finishing stage printed a worst hold slack of -41.93 ps (base-r10) and -49.87 ps (final-r6)
that sign-off did not see. Those databases are not on this machine, so the same report was repeated on
this run's finished database, in a scratch session: extraction in the session, then the flow's
constraints, then ``report_worst_slack``. It printed:

.. code-block:: text

   Found 100369 unannotated drivers.
   worst slack min -44.39
   u_loop.rcpg_word[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  305.08  260.69  -44.39 (VIOLATED)
   u_loop.cdfb_word[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  299.36  260.69  -38.67 (VIOLATED)
   u_intake.u_ctx0.u_ram/ce_in (fakeram_256x128)  199.47  180.03  -19.44 (VIOLATED)
   u_slots.u_file.result_all[589]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  172.22  153.44  -18.78 (VIOLATED)

Every driver was without parasitics, so that report timed no wire at all, and its worst path runs from
the port scan_in[14] through one input buffer to the first register of a chain, whose clock arrives
286.7 ps after the edge in that timing, against the 239.9 ps from which the port's input delay counts. The stage of this flow, on the same database,
reads +2.201 ps in the functional mode and +2.781 ps in shift mode at FF. The endpoints behind release
1.0's own -41.93 and -49.87 ps were not read, since its databases would have to be built again; that the
report there also timed without parasitics is shown by the same code and this reading.

Sign-off
--------

.. code-block:: text

   signoff run signoff/ive_base.toml -j 7 --out build/signoff/base --record
   SIGNOFF PASS ive_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: base took 2781.29 s, peak 14449768 kB

The lock check passed (the clone lay beside the locked limits). DRC ran its 258 rules on 105 of the die's
525 windows, as configured, with no violation; LVS, grid, ir, routing and the timing checks passed.
The spare gates' supplies, which failed grid and ir in run base-r11, are joined here.

=============================== ==================== ==================== ====================
Figure                          base-r10 (release    base-r11 (grid and   base-r14
                                1.0)                 ir failed)
=============================== ==================== ==================== ====================
Placed cells                    98,056               99,357               99,217
Cell area                       17,526 um2           17,684 um2           17,669 um2
Setup, func SS                  +13.6 ps             +23.5 ps             +3.7 ps
Hold, func FF                   +2.2 ps              +2.1 ps              +2.2 ps
Clock-pin slew at TT            31.2 ps              31.1 ps              26.1 ps
Clock skew                      92.0 ps              87.4 ps              84.3 ps
Port skew at the port registers 33.7 ps              30.8 ps              27.6 ps
Power on the workload, TT       109.18 mW            109.45 mW            109.32 mW
Clock power                     12.35 mW             12.46 mW             12.43 mW
Leakage                         1.580 mW             1.580 mW             1.580 mW
Static drop, VDD and VSS        1.33%, 1.26%         1.16%, 1.23% (by     1.15%, 1.24%
                                                     script)
Wire length                     769,080 um           771,402 um           768,871 um
Detailed route time             5,411 s (earlier     6,283 s (earlier     10,822 s (this
                                machine)             machine)             machine)
Router peak                     43,268 MB            44,116 MB            44,888 MB
ECO stage                       14 cells, 519 s      68 cells             21 cells, 1,609 s,
                                                                          27.0 GiB
=============================== ==================== ==================== ====================

The decap is not in the power and drop figures, since it has no Liberty view (the specification, section
Decap). Setup came out 3.7 ps at SS, less than in runs base-r10 and base-r11, and positive; the ECO stage
repairs setup only where it misses.

Whole call
----------

The stages of this call after the tree, on this machine: global route 578 s, route 10,864 s, extraction
and ECO stage 1,721 s, finishing 776 s and the sign-off run 2,781 s, 4 hours 39 minutes to a signed-off
base revision. The hand-off views, the own checks, their self-tests and the SRAM clock and scan-enable
reports ran after the sign-off run in the same call; see section Own checks.

For ``make signoff`` of both revisions from a fresh clone on this machine, that gives about 40 minutes to
global route for both, two routes of about 3 hours, two ECO stages of 0.5 to 0.9 hours (run final-r6's took
twice as long as base-r10's) and about 1.5 hours of finishing, sign-off runs and checks of both side by
side: 9.5 to 10 hours, more than a session's eight. On a machine like that of release 1.0 it would take
about 5 hours.

Not run
-------

The final revision's detailed route, ECO stage and sign-off on this flow; ``signoff run --release``; the
comparisons of pins and netlists between the revisions on routed databases.

Own checks
----------

After the sign-off run, the call wrote the hand-off views (abstract, netlists, SPEF, SDC and the Liberty
views) and went on to the own checks, where the scan-shift check failed on the routed netlist:

.. code-block:: text

   scan: reading build/base/scan_chains.txt and build/base/6_final.v
   scan: 136 flops are on no chain, first spare_00_flop_1
   SCAN SHIFT FAIL

The 136 flops are the spare flops, which by the specification (section Spare cells) are on no chain;
``scripts/scan_shift.py`` counted them as chain flops, since no routed netlist with spares had reached it
before (run base-r11 ran only the floorplan check of the own checks). make stopped the own checks there,
so the four-state check, the floorplan check on the finished database, the Liberty check and the
abstract's check did not run in this call. Of the self-tests, the floorplan check's passed (all 14
cases, 196 s) and the scan-shift check's failed the same way, so the four-state check's, the abstract's
and the Liberty check's self-tests did not run either. The SRAM clock and scan-enable reports ran after
them.

The scan-shift check now leaves out the spare flops by their prefix and says how many (commit 33d7240).
After the call, the own checks and self-tests that make had not reached were run by hand in the same clone,
side by side, each in its own work folder:

======================================== ==========================================================
Check                                    Result
======================================== ==========================================================
Scan shift, routed netlist (fixed        PASS: 16 chains, 1601 cycles, 136 spare flops left out,
script)                                  489 s
Floorplan check on 6_final.odb           all items passed; spares 68 clusters, 1,292 cells, worst
                                         reach 35.5 um (inv); utilisation judged at placement only
Abstract check                           PASS, 6 of 6 items
Abstract check's self-test               PASS, 9 bad copies each fail on their item
Four-state check on the routed netlist   FAIL, gate build: ``Unknown module type:
                                         DECAPx10_ASAP7_75t_R`` and 16,001 more; the script dropped
                                         fill and tap cells from its copy of the netlist, but not
                                         decap cells, which have no Liberty view. Its RTL runs
                                         passed. Fixed in the script (commit 3e08c1b); the
                                         rerun had not ended when this record was written
Liberty check                            PASS, 6 of 6 views within tolerance
Scan-shift check's self-test             PASS (fixed script)
Four-state check's and Liberty check's   not run
self-tests
======================================== ==========================================================

Both failures are of the project's own scripts on the first routed netlist with spares and decap, not of
the layout. The SRAM clock report gives advances of 21.7 to 43.1 ps early and 37.1 to 82.7 ps late, and a worst SRAM input hold of
5.6 ps at u_loop.u_rcpv.u_ram/addr_in[6]; the scan-enable report skipped the 136 spare flops' enable pins
(tied low) and read 23,192 enable pins.
