Base revision r7 and final revision r3, make signoff from a clean checkout
=========================================================================

This run is a clean clone of commit ``2186936`` in which ``make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_ARGS=--record`` built both revisions side by side through global route. The clone was then
brought to commit ``9d8c461`` and, before either detailed route had started, the two revisions were
restarted one at a time so that the base's route and ECO stage would hold the router first:
``make signoff-revision REV=base THREADS=7 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``, and once the base's
ECO stage held the router lock, ``make signoff-revision REV=final THREADS=6 ROUTE_THREADS=10``. Make redoes
a stage only when the content of its inputs changes, so synthesis to global route ran once. The clone was
brought to commit ``3ae572e`` during the base's detailed route, which changed only the ECO stage's script.

Changes from base-r6
--------------------

* Scan chains reordered by clock leaf after the clock tree, with a hold cell on the one link a chain may
  keep from an ungated into a gated leaf (``flow/scan_order.tcl``).
* SRAM clocks: a driver beside the tap and a buffer at the SRAM, taps chosen for a 20 to 100 ps advance
  at FF and SS.
* M8 and M9 straps built at their final width in the power-grid stage.
* The timing ECO stage on by default, in rounds, with the clock tree's non-default rules removed before
  it reroutes (runs/base-r6-eco.rst).

Flow
----

=============================== ============================================= =============================================
Stage                           base-r7                                       final-r3
=============================== ============================================= =============================================
Placement                       312 s at 6 threads; setup +9.12 ps             321 s; setup +4.72 ps
Clock tree                      348 s; 1,207 hold buffers (5,685 in base-r6);  358 s; 1,202 hold buffers (5,970 in
                                14 scan hold cells; setup +4.98 ps, hold       final-r2); 13 scan hold cells; setup
                                +4.45 ps                                      +2.07 ps, hold +4.85 ps
SRAM advance at the clock tree  25.1 to 46.2 ps at FF, 42.8 to 90.4 ps at SS   27.4 to 45.7 ps at FF, 45.2 to 80.9 ps at SS
Global route                    0 overflow, 24.57%; 112 slew buffers, 167      0 overflow, 25.60%; 138 slew buffers, 202
                                hold buffers; setup +0.15 ps, hold +5.01 ps;   hold buffers; setup +1.53 ps, hold +5.02 ps;
                                97,988 cells                                  99,032 cells
Detailed route                  6,644 s at 12 threads, peak 44.0 GB; 28,615,   waiting for the router
                                3,023, 1,686, 52, 9, 9 and 0 violations
Routed SPEF, before the ECO     setup +10.12 ps, hold -5.12 ps (worst at       not reached
                                u_intake.u_fwd.u_ram/wd_in[31]), 7 slew pins,
                                worst 0.363 ns (_111060_/B)
ECO stage                       round 1: 3 slew and 56 hold buffers; round 2:
                                setup +10.25 ps, hold +2.14 ps, 0 slew
                                violations, nothing left to repair
=============================== ============================================= =============================================

The leaf order of the scan chains took the hold buffers of the clock tree from 5,685 to 1,207, and the
placed-to-routed cell growth with them. Setup on the routed SPEF rose from -5.35 ps in base-r6 to
+10.12 ps. The worst hold miss moved from the scan inputs of ``u_slots.u_file.result_all`` to an SRAM's
data input.

ECO stage
---------

The first round repaired 3 slew nets and 56 hold endpoints (59 cells, 118 nets unrouted), unrouted one
more net for DRT-1231 (net2248, a scan-enable pin of ``u_slots.u_file.slot[5].token[93]``), and left 133
violations after the incremental pass. The passes over tiles with violations brought them to 45 and
stopped there:

.. code-block:: text

   eco: 46 routing violations after step {7 -2 3 8 32 8 0.95 0 1}
   eco: 45 routing violations after step {7 -5 3 8 32 8 0.95 0 1}
   ...
   eco: round 1, 45 routing violations left

   Viol/Layer          M2     V2     M3     M4     M6
   Short                4      1     14      5      4
   eolKeepOut          15      0      0      0      0

The shorts lie between rerouted and untouched signal nets, four of them on one M4 track 7.9 um apart
(``u_result.output_slot[2]``, a net that the slew repair split, against net226, a long wire behind a
BUFx12f). The stage then fell back to a plain ``detailed_route`` of the whole die, which kept the same 45
through five iterations (19 minutes, peak 44.4 GB), and wrote the database with them. The second round
read the rerouted database's extraction (setup +10.25 ps, hold +2.14 ps, no slew violation) and ended
the stage. The sign-off command's routing, DRC and LVS checks all passed on the result, so the 45 are
markers of the router's own rules that the deck and the connectivity trace do not see; which rule each
one stands for was not read. Commit ``f77198e`` makes the stage unroute the nets that the router's
report names and route again, and stop on violations that are left; it has not run yet.

Sign-off
--------

``signoff run signoff/ive_base.toml -j 7 --out build/signoff/base --record`` from ``make`` took 28
minutes. Every check item passed, and the run failed only on the three rows that ``signoff/pending``
still held from base-r6:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 550 s
           fail pending/slew/*: nothing fails under the pending row ive_base:electrical:slew/*: remove the row
   FAIL  slack        36 of 38 items passed, 552 s
           fail pending/setup/*: nothing fails under the pending row ive_base:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row ive_base:slack:hold/*: remove the row
   PASS  lvs, grid, parasitics, corners, rtl, power, macros, gatesim, exceptions, constrained, clocks,
         sdc, ir, drc, mutants, routing, goals, bench, design, crossings, equiv, coverage, placement,
         structure, size
   SIGNOFF FAIL ive_base (not signed off): 25 passed; failed: slack, electrical; not applicable: lock,
         frozen, antenna, rebuilt, levels, faults, record

=============================== ======================== ========================
Figure                          base-r6                  base-r7
=============================== ======================== ========================
Setup, func SS                  -5.6 ps                  +10.2 ps
Hold, worst corner              -5.3 ps (FF)             +1.4 ps
Slew pins over 0.32 ns          6                        0
Cell area                       18,010 um2               17,525 um2
Wire length                     764,611 um               769,203 um
Power                           109.3 mW                 109.2 mW
Static drop, VDD / VSS          1.54% / 1.45%            1.31% / 1.26%
Clock slew                      37.7 ps                  38.3 ps
Coverage, lines / branches      99.6% / 99.5%            99.6% / 99.5%
Mutants                         29 of 30, 19 of 20       29 of 30, 19 of 20
=============================== ======================== ========================

The pending list was then emptied (commit ``3cdaaf3``), and ``signoff run signoff/ive_base.toml -j 14
--out build/signoff/base --record`` ran again on the same databases in the clone, brought to that commit
(30 minutes):

.. code-block:: text

   SIGNOFF PASS ive_base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked limits beside it; ``signoff lock`` in the
project passes. The hand-off report copied by ``make handoff`` is the first run's (verdict FAIL) and was
not copied again.

Hand-off and own checks
-----------------------

``make handoff`` wrote the views and copied that first sign-off report (verdict FAIL). The own checks
passed: scan shift on all 16 chains of ``6_final.v``, the four-state check in 6 runs, the floorplan check
on the placed and routed databases, and the Liberty check on all six views (``check_liberty: PASS, 6 of
6 views within tolerance``). Each self-test failed on its bad inputs as expected (scan shift, xcheck 2 of
2 mutants, Liberty 7 of 7 views judged as expected).

Final revision
--------------

The final revision's detailed route started after the base's ECO stage and was stopped after a few
minutes, when its memory and the base's sign-off together left under 2 GB free. It is routed in no run.
