Base revision r8 and final revision r4, make signoff at commit 1e85f92
=====================================================================

This run continues the clean clone of run base-r7 (first cloned at commit ``2186936``), brought to commit
``1e85f92``. Make redoes a stage only when the content of its inputs changes, so synthesis to detailed
route of the base are base-r7's, and synthesis to global route of the final revision are final-r3's. The
commands were, one after the other:

.. code-block:: text

   make route REV=final THREADS=12 ROUTE_THREADS=12
   make eco REV=base THREADS=12 ROUTE_THREADS=12
   make eco REV=final THREADS=12 ROUTE_THREADS=12
   make signoff THREADS=7 ROUTE_THREADS=12 SIGNOFF_ARGS=--record

The two ECO stages ran one at a time because each holds 27 GB, and the final revision's detailed route
holds up to 46 GB of the machine's 47. ``make signoff`` then found every stage up to the ECO stage current
and ran finishing, both sign-off runs side by side, the hand-off views, the own checks and their
self-tests, the pin comparison and the routed netlists' comparison.

Results
-------

.. code-block:: text

   SIGNOFF PASS ive_base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       11 of 16 items passed, 1639 s
           fail port_skew/func/SS/clk: 0.062706 ns (at most 0.05555), alloc_context[9]$_DFFE_PP_/CLK at
                0.4422, mean 0.3795; 17 of 205 port registers over
           fail slew/func/TT: 102.8 ps (at most 60), u_slots.slot_keys[299]$_DFF_P_/CLK; 5 of 23107 pins over
   SIGNOFF FAIL ive_final (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen,
           antenna, rebuilt, levels, faults, record

The port skew also fails at TT (61.5 ps, 14 registers) and FF (60.4 ps, 12), and the clock slew at TT in
shift mode. Lock is not applicable in the clone; ``signoff lock`` in the project passes.

=============================== ============================================ ============================================
Figure                          base-r8                                      final-r4
=============================== ============================================ ============================================
Detailed route                  base-r7's (6,644 s at 12 threads, 44.0 GB)   5,725 s at 12 threads, peak 46.3 GB; 18,188,
                                                                             2,241, 1,276, 46, 1, 1 and 0 violations
Routed SPEF, before the ECO     setup +10.12 ps, hold -2.46 ps, 7 slew pins  setup +10.41 ps, hold -1.32 ps, 9 slew pins
ECO stage                       17 cells added, moved or resized (14 hold     10 cells added, moved or resized (4 hold
                                buffers), 34 nets rerouted; 27 router        buffers), 19 nets rerouted, no marker left;
                                markers, none in the written database;       776 s, peak 27.4 GB
                                887 s, peak 27.0 GB
Setup, func SS                  +10.4 ps                                     +8.8 ps
Hold, worst corner              +2.3 ps (FF)                                 +1.5 ps (FF)
Signal slew                     0 pins over                                  0 pins over
Clock slew at TT                38.3 ps                                      102.8 ps (5 pins over 60 ps)
Port skew, clk at SS            40.8 ps                                      62.7 ps (17 of 205 registers over 55.6 ps)
Clock skew                      94.9 ps                                      112.9 ps
Cell area                       17,520 um2                                   17,697 um2
Cells placed, routed            98,005                                       99,042
Wire length                     769,147 um                                   800,500 um
Power, workload at TT           109.17 mW                                    109.78 mW
Energy of the workload          1,220.5 nJ in 11,180 ns                      1,199.8 nJ in 10,929 ns
Static drop, VDD / VSS          1.31% / 1.26%                                1.33% / 1.23%
Coverage, lines / branches      99.6% / 99.5%                                99.6% / 99.5%
Mutants                         29 of 30, 19 of 20                           29 of 30, 19 of 20
=============================== ============================================ ============================================

The workload is the same 3,072 quotes in both revisions, so the energy per quote is 397 pJ in the base and
391 pJ in the final revision, which finishes the stream 2.2% sooner (3.202 against 3.276 cycles a quote,
156 quotes superseded).

Own checks
----------

On both revisions: scan shift through all 16 chains of the routed netlist (``SCAN SHIFT PASS``), the
four-state check in 6 runs, the floorplan check on the placed and routed databases, and the Liberty views
against the layout (``check_liberty: PASS, 6 of 6 views within tolerance``). Every self-test failed on its
bad inputs as expected. The final revision's hand-off report is that of its failing run (verdict FAIL).

Pins and routed netlists
------------------------

``make check-pins-routed`` found the 253 pins equal on the routed DEF and on the LEF abstracts
(``pins: PASS, 253 pins equal in name, net, direction, use, layer, shape and place``), and its self-test
caught a moved pin on each. ``make compare-netlists`` ran every bench test on both routed netlists (734 s):

.. code-block:: text

   test            results   equal  superseded   legal  mismatches   base  final
   workload           3072    2916         156     156           0   PASS   PASS
   forward            1068     703         365     365           0   PASS   PASS
   stress             1452    1254         198     198           0   PASS   PASS
   supersede          2236    1640         596     596           0   PASS   PASS
   (7 more tests, every result equal)
   COMPARE PASS

In all, 13,210 of 14,525 results are equal and 1,315 superseded within the window, as on the RTL. The
whole ``make signoff`` took 97 minutes after the ECO stages and exited with an error because the final
revision's sign-off failed.

Final revision, clock misses
----------------------------

Read in OpenROAD on the final revision's database with the ECO stage's SPEF for each corner:

* Port skew. The port registers that are late (``msg_value``, ``msg_forward``, ``msg_kind``,
  ``msg_valid``, ``alloc_context``, ``alloc_sequence``, ``u_link.ready``) hang on leaves 149 and 208 to
  210 of the register tree, under ``clkbuf_6_53_0_clk_regs``. That branch, about 25 leaves, clocks its
  flops 64 to 71 ps after the mean of all flops at SS in the flow's timing (the sign-off reads 62.7 ps).
  The base passed with 40.8 ps, and the flow has no step that holds port registers to the mean, as it
  does for the SRAMs. At the input of each late leaf buffer the clock is 3 to 8 ps before the mean, so
  hanging those registers one level up the tree would bring them within the limit; that changes their
  hold and setup and needs the ECO stage's repair after it.
* Clock slew. Four of the five pins are the far sinks of one gated leaf,
  ``clknet_2_3__leaf_u_slots.u_file.slot[24].identity_clock``, whose other sinks see 26 ps. The net is
  routed as a long staircase on M2 and M3, although the flow gives clock nets M4 to M7. The global
  route's guides of all clock nets in the final revision's ``5_1_grt.odb`` lie mostly low (M1 28,220,
  M2 41,839, M3 26,357, M4 11,126, M5 3,273, M6 262, M7 44), so the clock layer range is not applied
  to the clock nets' guides. Why was not found.

Both are listed in ``signoff/pending``. No fix was tried in this run.

ECO stage of commit f77198e
---------------------------

The first attempt of this run, ``make final REV=base THREADS=12 ROUTE_THREADS=12`` at commit ``7f61c1a``,
ran the ECO stage of commit ``f77198e`` on base-r7's routed database. Its repair was base-r7's (59 cells,
118 nets unrouted), and its passes again left 45 router markers. The stage then unrouted the 24 nets that
the markers name and routed them again, twice, and the same 45 came back each time:

.. code-block:: text

   eco: 45 routing violations after step {7 -2 8 8 32 8 0.95 0 1}
   eco: round 1, 45 routing violations, 24 of their nets unrouted
   eco: 120 routing violations after step {14 0 3 8 0 8 0.95 3 1}
   eco: 45 routing violations after step {7 -2 3 8 32 8 0.95 0 1}
   ...
   eco: round 1, 45 routing violations, 24 of their nets unrouted
   eco: 167 routing violations after step {14 0 3 8 0 8 0.95 3 1}
   eco: 45 routing violations after step {7 -2 3 8 32 8 0.95 0 1}
   ...
   Error: eco.tcl, 220 eco: 45 routing violations left after round 1, see build/base/eco_drc.rpt

   Viol/Layer          M2     V2     M3     M4     M6
   EOL                  1      0      0      0      0
   Metal Spacing        1      0      0      0      0
   Short                4      1     14      5      4
   eolKeepOut          15      0      0      0      0

The stage failed after 51 minutes, with a peak of 44.1 GB. Each reroute took 12 minutes, most of it in the
second step, which visits the whole die. The later steps, which visit only tiles with markers, took under a
second each, so the router did not work on the markers at all.

The markers were then read against the layout. In base-r7's ECO database, net226 runs on one M4 track
(y 115.932 um) and drops to M2 for 0.2 um every 8 um; the markers sit in those gaps, as shorts with
``u_result.output_slot[2]``, whose wires lie on the tracks above and below. The router's own checker
(``drt::check_drc``), run on base-r7's written ECO database in boxes 2 um around each of the 45 markers
(17 boxes), found 4 findings, and found the same 4 on the routed database before the stage, where the
router had reported none. None of the 45 is in the written database. With an obstruction planted on the
first marker's M4 shape, the same check found 12 findings more (shorts and spacing against net226,
``u_result.output_slot[2]`` and 8 other nets), so it sees a real violation there.

The stage now writes its database and, when markers are left, runs that check in each marker's box on the
written database and on the routed database in two small sessions (``flow/eco_markers.tcl``, 90 s and
1.7 GB each). It fails on any finding that the routed database does not have. The unroute-and-route-again
step is removed, since it cost 24 minutes and changed nothing.

SPEF for each corner
--------------------

The ECO stage read the extracted SPEF once. On base-r7's routed database, read so, the fast corner's worst
hold was -5.12 ps at ``u_intake.u_fwd.u_ram/wd_in[31]``, the endpoint that base-r7's ECO repaired. Read
for each corner, as sign-off reads it, the fast corner's worst hold is -2.46 ps at
``alloc_sequence[15]/SI``, and the slow corner's +5.39 ps is unchanged. The stage now reads the SPEF for
each corner (commit ``1e85f92``).

SRAM clocks after routing
-------------------------

``make report-sram-clocks`` (``scripts/report_sram_clocks.tcl``) reports each SRAM's clock advance over the
flops' mean arrival and its worst input hold on a routed database. On base-r7's routed database before
the ECO stage, with the SPEF read for each corner:

========================= ==================== ==================== ===================================
SRAM                      Fast corner, tree    Fast corner, routed  Worst input hold, routed
========================= ==================== ==================== ===================================
u_guess.u_rcpi            39.2 ps              33.7 ps              +44.4 ps (addr_in[0])
u_intake.u_ctx0           28.0 ps              24.7 ps              +63.2 ps (wd_in[66])
u_intake.u_ctx1           32.7 ps              24.4 ps              +35.5 ps (ce_in)
u_intake.u_ctx2           36.1 ps              33.6 ps              +32.5 ps (wd_in[108])
u_intake.u_ctx3           35.0 ps              28.1 ps              +31.2 ps (wd_in[66])
u_intake.u_fwd            32.1 ps              19.9 ps              +3.1 ps (wd_in[31])
u_intake.u_log            25.1 ps              23.6 ps              +11.0 ps (addr_in[7])
u_loop.u_cdfa             26.8 ps              27.6 ps              +17.8 ps (ce_in)
u_loop.u_cdfb             35.2 ps              39.2 ps              +30.1 ps (ce_in)
u_loop.u_dens             46.2 ps              48.1 ps              +42.9 ps (we_in)
u_loop.u_rcpg             27.0 ps              36.8 ps              +17.3 ps (we_in)
u_loop.u_rcpv             27.6 ps              29.3 ps              +4.1 ps (ce_in)
========================= ==================== ==================== ===================================

From the tree to the routed database the advances moved by -12.2 to +9.8 ps at the fast corner. The
largest loss is u_intake.u_fwd's, whose tap is the clock root at 142 um, so the long wire to its driver
is routed and extracted only after the tree. Its advance fell just under the 20 ps window, and its input
hold is the smallest of the twelve.
