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
Routed SPEF, before the ECO     setup +10.12 ps, hold -5.12 ps (worst at
                                u_intake.u_fwd.u_ram/wd_in[31]), 7 slew pins,
                                worst 0.363 ns (_111060_/B)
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
(``u_result.output_slot[2]`` against net226). The stage then fell back to a plain ``detailed_route``,
which visits every tile; its first iteration kept the 45.
