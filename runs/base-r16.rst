Runs base-r16 and final-r12: release 1.1 from a fresh clone of commit d364489
=============================================================================

The build of runs base-r15 and final-r11 (runs/base-r15.rst) was not kept: this working session started
on an empty build folder, with the final revision's detailed route unfinished. Both revisions were built
again from a fresh clone of commit ``d364489``, whose flow, RTL, constraints and sign-off configuration
are those of runs base-r15 and final-r11 (the commits after b7aa14f change the bench, the Liberty check
and the documents, and the flow's stage inputs are the same bytes). The targets that ``make signoff``
calls ran from one script in the clone, with the final revision first, so that the revision that had not
been signed off on this RTL was signed off within the session:

.. code-block:: text

   make -j2 global-route-base global-route-final THREADS=7
   make eco REV=final                      # detailed route and ECO stage, ROUTE_THREADS=12
   make final REV=final THREADS=14
   flock build/router.lock signoff run signoff/ive_final.toml -j 14 --out build/signoff/final --record
   make eco REV=base                       # started here; the next four waited for its route to end
   make handoff REV=final HANDOFF_SIGNOFF_REPORT=required HEAVY_LOCK=build/heavy-final.lock
   make own-checks REV=final THREADS=7 HEAVY_LOCK=build/heavy-final.lock
   make self-tests REV=final THREADS=7 HEAVY_LOCK=build/heavy-final.lock
   openroad -no_init -exit scripts/report_sram_clocks.tcl, scripts/report_scan_enable.tcl (REV=final)
   make final REV=base THREADS=14
   make check-pins-routed THREADS=14
   make compare-netlists THREADS=14
   flock build/router.lock signoff run signoff/ive_base.toml -j 14 --out build/signoff/base --record

These are the steps of ``make signoff-revision`` and ``make signoff``, split so that nothing over a few GB
ran beside a route: the final revision's hand-off and own checks waited for the base revision's route and
ran beside its ECO stage (26 GB).

Through global route
--------------------

Both revisions took 15 minutes side by side from synthesis to the end of global route, and every figure
equalled runs base-r15 and final-r11:

============================== ======================== ========================
Figure                         base-r16                 final-r12
============================== ======================== ========================
Synthesis                      57 s                     58 s
Placement, setup               +2.89 ps                 -10.24 ps (q_ready)
Clock tree, setup and hold     -0.28 ps, +4.80 ps       +0.64 ps, +4.64 ps
Global route, setup and hold   +2.74 ps, +5.02 ps       +0.02 ps, +5.03 ps
Global-route stage             402 s (side by side)     454 s (side by side)
============================== ======================== ========================

Final revision
--------------

The route came out clean after nine iterations in 8,149 s at 12 threads (violations 26,907, 2,926, 1,598,
79, 11, 9, 9, 4 and 0; iterations of 20, 30, 21, 15, 26, 5, 3, 15 and 1 minutes), with a router peak of
46,646 MB in its second iteration. The fifth iteration used about one core for most of its 26 minutes.
The first six iterations' counts equal those that run final-r11 had reached when its session ended.

.. code-block:: text

   eco: setup 22.39 ps, hold -6.24 ps, 16 slew and 0 capacitance violations
   eco: round 1, 0 decap cells (0.0 um2) removed beside 15 new or resized cells
   eco: round 1, 15 cells added, moved or resized, 29 nets to reroute
   eco: round 1, 0 routing violations left in the router
   eco: setup 22.35 ps, hold 1.94 ps, 0 slew and 0 capacitance violations
   flow: 5_3_eco took 833 s, peak 26.5 GiB

The finishing stage (472 s) read the ECO stage's figures in func (setup +22.349 ps at SS, hold +1.942 ps at
FF). At FF and TT the worst func setup paths run from r_ready to r_data (+231.4 and +169.1 ps).

.. code-block:: text

   signoff run signoff/ive_final.toml -j 14 --out build/signoff/final --record
   SIGNOFF PASS ive_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: final took 1327.06 s, peak 12164904 kB

=============================== ==================== ====================
Figure                          final-r6 (release    final-r12
                                1.0)
=============================== ==================== ====================
Synthesized cells               90,938               91,062
Placed cells                    99,189               100,318
Cell area                       17,715 um2           17,810 um2
Setup, func SS                  +24.1 ps             +22.3 ps
Hold, func FF                   +2.2 ps              +1.9 ps
Worst signal slew               0.319 ns             0.318 ns
Clock-pin slew at TT            38.0 ps              29.0 ps
Clock skew                                           79.6 ps
Port skew at the port registers 43.0 ps              26.9 ps (func, SS, clk)
Power on the workload, TT       109.82 mW            109.63 mW
Clock power                                          12.34 mW
Energy a quote                  391 pJ               390 pJ (1,198.1 nJ over 3,072 quotes)
Static drop, VDD and VSS        1.32%, 1.22%         1.26%, 1.29%
Wire length                     800,605 um           781,253 um
Coverage, lines and branches    99.6%, 99.5%         99.59%, 99.53%
Mutants, all and control        29 of 30, 19 of 20   29 of 30, 20 of 20
=============================== ==================== ====================

The crossings check lists the reset pins' own entries as taken on their reason, not verified
(``other/rst_n, other/ring_rst_n``). The rtl check's proof leaves 12 of 70,927 compare points
(core_address[10] to [12] and nine more) to 20,000 random cycles, as it says in its note.

Own checks on the final revision
--------------------------------

The hand-off views and the own checks ran after the base revision's route had ended, beside its ECO stage.

======================================== ==========================================================
Check                                    Result
======================================== ==========================================================
Scan shift, routed netlist               PASS: 16 chains, 1607 cycles, 136 spare flops left out,
                                         356 s
Four-state check, RTL and routed netlist PASS, 6 runs without an unknown control output (every edge
                                         with a reset pin low judged)
Floorplan check, placed and routed       every item passed; utilization 50.5% at placement
                                         (16,717 um2 over 33,105 um2 of rows), spares 68 clusters,
                                         worst reach 35.0 um
Liberty check                            PASS, 6 of 6 views
Abstract check                           PASS, 6 of 6 items
Floorplan check's self-test              PASS, 14 cases
Scan-shift check's self-test             PASS, chains 3 and 9 broken and found
Four-state check's self-test             PASS, 2 of 2 mutants caught
Abstract check's self-test               PASS, 9 bad copies each fail on their item
Liberty check's self-test                PASS, 7 of 7
======================================== ==========================================================

The SRAM clock report gives advances of 26.9 to 42.0 ps early and 47.0 to 80.3 ps late over the flops'
mean, and a worst SRAM input hold of 14.2 ps at u_intake.u_ctx0.u_ram/ce_in.

Base revision
-------------

The route came out clean after seven iterations in 6,805 s at 12 threads, with the violation counts of run
base-r15 (26,235, 2,751, 1,338, 52, 2, 2 and 0). The ECO stage gave the figures of run base-r15:

.. code-block:: text

   eco: setup 8.15 ps, hold 2.12 ps, 0 slew and 0 capacitance violations
   flow: 5_3_eco took 680 s, peak 26.5 GiB

The finishing stage read setup +8.151 ps at SS and hold +2.119 ps at FF in func, as in run base-r15.

.. code-block:: text

   signoff run signoff/ive_base.toml -j 8 --out build/signoff/base --record
   SIGNOFF PASS ive_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: base took 2086.99 s, peak 12102304 kB

It ran at 8 threads beside the comparisons, hence the longer time. Every figure that it records equals run
base-r15's (runs/signoff.csv kept its base rows unchanged): setup +8.151 ps, hold +2.119 ps, clock slew
31.7 ps, clock skew 59.8 ps, port skew 20.9 ps, drop 1.43% and 1.28%, 109.16 mW, 99,167 placed cells,
17,636 um2, 758,133 um of wire, coverage 99.59% and 99.52%, mutants 29 of 30 and 19 of 20.

``make own-checks REV=base THREADS=7`` ran after the comparisons, on its own: scan shift PASS (16 chains,
1601 cycles), the four-state check PASS (6 runs), the floorplan check placed (utilization 49.9%) and routed
with every item passed, the Liberty check PASS (6 of 6 views) and the abstract check PASS (6 of 6 items).

``make self-tests REV=base THREADS=6 HEAVY_LOCK=build/heavy-base.lock`` ran later on the same build, in a
clone checked out at commit c6bdf15 (section Release runs), and redid no flow stage: the floorplan check's
self-test PASS (14 cases), the scan-shift check's self-test PASS (chains 3 and 9 broken and found), the
four-state check's self-test PASS (2 of 2 mutants caught), the abstract check's self-test PASS (9 bad
copies each fail on their item) and the Liberty check's self-test PASS (7 of 7 views judged as expected).

Between the revisions
---------------------

.. code-block:: text

   make check-pins-routed THREADS=4
   pins: PASS, 253 pins equal in name, net, direction, use, layer, shape and place    (routed DEFs)
   pins: self-test PASS
   pins: PASS, 253 pins equal in name, net, direction, use, layer, shape and place    (abstracts)
   pins: self-test PASS

``make compare-netlists THREADS=4`` ran every bench test on both routed netlists (1,155 s, beside the base
revision's sign-off run) and compared each result with the base's by sequence number:

.. code-block:: text

   test            results   equal  superseded   legal  mismatches   base  final
   workload           3072    2916         156     156           0   PASS   PASS
   latency              11      11           0       0           0   PASS   PASS
   ring                811     811           0       0           0   PASS   PASS
   reset_core         2085    2085           0       0           0   PASS   PASS
   reset_ring          622     622           0       0           0   PASS   PASS
   reset_both          872     872           0       0           0   PASS   PASS
   reset_edge            0       0           0       0           0   PASS   PASS
   forward            1068     703         365     365           0   PASS   PASS
   stress             1452    1254         198     198           0   PASS   PASS
   limits             1004    1004           0       0           0   PASS   PASS
   table_writes       1328    1328           0       0           0   PASS   PASS
   supersede          2236    1640         596     596           0   PASS   PASS
   COMPARE PASS

In all 13,246 of 14,561 results are equal and 1,315 superseded within the window, the counts of the RTL
comparison. ``reset_edge`` logs no result words: it judges the ports at each reset edge, and both
netlists passed it.

Hand-off figures
----------------

``make handoff-figures RUNS="base-r16 final-r12"`` first stopped on its own consistency rule: sign-off counts
52 ring_clk port registers in func mode on the base revision and 53 on the final (53 and 54 in shift mode).
The port registers include the flops that end the scan chains at scan_out, and the chains are stitched by
placement, so the count differs between the two layouts (in func mode at SS, the base lists
ring_post_address[10] where the final lists core_address[2], with other differences on clk). The generator
now requires one count per revision across the corners and prints both counts where they differ. It also
needed the base revision's Liberty check, which ran with the base revision's own checks; it then wrote
doc/handoff_figures.rst from this build.

Release runs
------------

``signoff run --release`` ran on both revisions' databases of this build, each with its own ``--out``:

.. code-block:: text

   commit d364489:
   signoff run signoff/ive_base.toml --release -j 7 --out build/signoff-release/base
   SIGNOFF PASS ive_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/ive_final.toml --release -j 7 --out build/signoff-release/final
   FAIL  record       18 of 21 items passed, 0 s
           fail exceptions: 9, recorded as 8 (within 0.02)
           fail max_delays_ns: 7.383, recorded as 1.111 (within 0.0222)
           fail wire_length_um: 7.8125e+05, recorded as 8.006e+05 (within 1.6e+04)
   SIGNOFF FAIL ive_final (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

   commit c6bdf15:
   signoff run signoff/ive_final.toml --release -j 8 --out build/signoff-release/final
   SIGNOFF PASS ive_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: final took 2268.01 s, peak 12157276 kB
   signoff run signoff/ive_base.toml --release -j 14 --out build/signoff-release/base
   SIGNOFF PASS ive_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: base took 1670.61 s, peak 13484356 kB

At commit d364489, runs/signoff.csv still held run final-r6's rows for the final revision (release 1.0),
so the record check compared the final revision's figures with release 1.0's and failed on the three that
moved. Commit a907c1f wrote run final-r12's rows, and the final revision then passed. The base revision's
rows are the same in both commits. Between d364489 and c6bdf15 only the run records, the documents and
``scripts/handoff_figures.py`` changed, none of them a flow stage's input, so the same databases stand
for both commits. Every figure that the release runs printed equals the sign-off runs' above.

Not run
-------

``make signoff`` as one call in its own order.
