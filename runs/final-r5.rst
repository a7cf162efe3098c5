Final revision r5 and base revision r9 to global route, the clock tree's two fixes at commit bea8087
==================================================================================================

Run final-r4 failed sign-off on the clocks check only (runs/base-r8.rst): port skew 62.7 ps against
55.6 ps at SS on 17 port registers, and clock-pin slew 102.8 ps against 60 ps at TT on 5 pins. This run
takes the final revision from a clean clone of commit ``bea8087`` through its whole flow and sign-off, and
the base revision through global route in the same clone, to judge the clock tree's two fixes:

.. code-block:: text

   make signoff-revision REV=final THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record
   make global-route REV=base THREADS=5

The base revision's route and sign-off on this flow are not in this run: a second route cannot share the
machine's 47 GB with the first (runs/base-r6-eco.rst, section Router memory), and the two would not have
finished within the session.

Causes
------

Clock slew. In final-r4 the 5 pins over 60 ps were u_slots.slot_keys[296] to [299] and
ring_post_data[43]. The first four hang on the leaf clknet_2_3__leaf_u_slots.u_file.slot[24].identity_clock,
whose buffer stands at (36.6, 139.1) um, left of u_intake.u_ctx0's SRAM (x 40.0 to 56.8 um, y 116.6 to
200.6 um), while the four registers stand at x 60 to 64 um, right of it. ring_post_data[43] stands right of
u_intake.u_ctx3's SRAM, its leaf buffer left of it. The tree builder clusters sinks without regard to
macros, and the global router applies the clock layers (M4 to M7) only to clock nets that drive no
register: a leaf is routed as a signal. This leaf's guides went down and round the SRAM's lower end,
71 gcells on M2 and 41 on M3, about 85 um. The slew at the four pins read 26.7 ps at SS on the placement
estimate of the tree stage, 122.4 ps on the global route's wires, and 106.7 ps at SS routed (102.8 ps at TT
in sign-off). The miss was therefore visible at global route, and nothing looked there.

Port skew. The flow held the SRAMs' clocks in a window at the tree but no port register. In final-r4's
tree one branch clocked msg_*, alloc_context, alloc_sequence, ring_intake_request and u_link.ready
about 65 ps after the flops' mean. The global route's estimate and sign-off differ by a near constant on
both revisions:

=============================== ====================== ====================== ==========
Run                             Worst port register,   Sign-off, routed, SS   Difference
                                global route, SS
=============================== ====================== ====================== ==========
base-r8                         48.5 ps                40.8 ps                -7.7 ps
final-r4                        70.1 ps                62.7 ps                -7.4 ps
final-r5 (this run)             46.9 ps                43.0 ps                -3.9 ps
=============================== ====================== ====================== ==========

The global-route figure is the midway latency at the slow corner that the sign-off command's own SDC
helper (``::clock_arrival::measure``) gives, over the 191 registers of clk on paths from and to the
functional ports; it was read with a scratch script, not a project script.

Fixes (commit bea8087, flow/cts.tcl)
------------------------------------

- Leaves split at macros: each leaf's registers are grouped so that no macro stands between two members
  of a group, and each group but the largest gets a BUFx4 leaf buffer of its own, fed from the leaf
  buffer's input net. That net then drives only buffers and keeps the clock layers.
- Port registers near the mean: each port register of clk more than 25 ps from the flops' mean at either
  corner, by the placement estimate, moves to the net of its own tree (below the same root, so never past a
  clock gate) whose arrival brings it nearest the mean, within 25 um, at most 4 registers a net. A round that
  makes the worst register worse is undone. A first trial without the distance limit and the cap moved
  30 registers of the base revision onto one trunk net, which delayed its subtree, and left the worst
  register at 81 ps.

Clock tree and global route
---------------------------

======================================= ============================ ============================
Figure                                  final-r5                     base-r9
======================================= ============================ ============================
Leaves split at macros                  53 (148 registers)           23 (49 registers)
Port registers over 25 ps at the tree   56, worst 47.7 ps; after 25  65, worst 52.6 ps; after 53
                                        moves 36, worst 27.3 ps      moves 12, worst 48.7 ps
Hold buffers at the tree                1,198 (1,202 in final-r3)    1,227 (1,207 in base-r7)
Global route                            setup +2.85 ps, hold +5.02   setup +0.98 ps, hold +5.00
Worst flop clock-pin slew, SS,          44.0 ps (122.4 ps in         37.9 ps
global-route wires                      final-r4)
Worst port register, SS, global route   46.9 ps (70.1 in final-r4)   37.3 ps (48.5 in base-r8)
======================================= ============================ ============================

The 12 register clock pins over 45 ps at global route are the SRAMs' clock pins in both revisions
(74 to 84 ps at SS). In final-r4 they passed sign-off's 60 ps at TT.

Route and sign-off of the final revision
----------------------------------------

=============================== ============================================ ============================================
Figure                          final-r4 (commit 1e85f92)                    final-r5 (commit bea8087)
=============================== ============================================ ============================================
Detailed route                  5,725 s at 12 threads, peak 46.3 GB; 18,188, 5,959 s at 12 threads, router peak 44.8 GB; 29,563,
                                2,241, 1,276, 46, 1, 1 and 0 violations     3,038, 1,912, 23 and 0 violations
Routed SPEF, before the ECO     setup +10.41 ps, hold -1.32 ps, 9 slew pins  setup +23.45 ps, hold -1.17 ps, 11 slew pins
ECO stage                       10 cells, 19 nets rerouted, 776 s            18 cells, 35 nets rerouted, no marker left,
                                                                             1,252 s
Setup, func SS                  +8.8 ps                                      +24.1 ps
Hold, worst corner              +1.5 ps (FF)                                 +2.2 ps (FF, u_intake.u_fwd's SRAM input)
Signal slew                     0 pins over                                  0 pins over, worst 0.319 ns at SS
Clock slew at TT                102.8 ps (5 pins over 60 ps)                 38.0 ps
Port skew, clk, SS / TT / FF    62.7 / 61.5 / 60.4 ps (17 of 205 over)       43.0 / 42.1 / 40.8 ps (0 of 205 over),
                                                                             worst msg_kind[1]
Clock skew                      112.9 ps                                     134.3 ps
Cell area                       17,697 um2                                   17,715 um2
Cells routed                    99,042                                       99,189
Wire length                     800,500 um                                   800,605 um
Power, workload at TT           109.78 mW                                    109.82 mW (about 391 pJ a quote)
Static drop, VDD / VSS          1.33% / 1.23%                                1.32% / 1.22%
=============================== ============================================ ============================================

The port-skew figure at SS came out 43.0 ps where the global route's estimate less the 7.5 ps of the table
above predicted 39.4 ps. The clock skew that the command reports (no limit applies to it) grew by 21 ps:
the split leaves' buffers and the port registers moved up the tree widen the spread of arrivals, and the
hold repair covered it (hold +2.2 ps at FF).

Sign-off
~~~~~~~~

The first sign-off run, within ``make signoff-revision``, passed every item but failed the clocks check on
the two pending rows, which the command refuses once nothing fails under them:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 1001 s
           fail pending/port_skew/func/*: nothing fails under the pending row ive_final:clocks:port_skew/func/*: remove the row
           fail pending/slew/*: nothing fails under the pending row ive_final:clocks:slew/*: remove the row
   SIGNOFF FAIL ive_final (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna,
           rebuilt, levels, faults, record

Commit 69083c9 emptied ``signoff/pending``. The clone was brought to it, which changes no stage's inputs,
and the command ran again on the same databases:

.. code-block:: text

   signoff run signoff/ive_final.toml -j 6 --out build/signoff/final-r5b --record
   SIGNOFF PASS ive_final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both runs' figures are in runs/signoff.csv. Lock is not applicable in the clone; ``signoff lock`` in the
project passes.

Own checks and comparisons
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` within ``make signoff-revision``: scan shift PASS (all 16 chains shift in the routed
netlist), four-state reset PASS (6 runs without an unknown control output), floorplan and layout checks
PASS (utilization 50.1% at placement, 98,996 nets routed on M1 to M7, SLVT 0.4%, 16 chains), Liberty views
PASS (6 of 6 within tolerance). ``make self-tests``: the scan-shift self-test failed
chains 3 and 9 as planted, the reset check caught 2 of 2 mutants, the Liberty check judged 7 of 7 views as
expected, and the floorplan check's self-test passed. ``make signoff-revision`` exited 2 on the first
sign-off run's FAIL verdict. After the second run, the hand-off report was copied again from it by
``flow/handoff.tcl`` with ``HANDOFF_VIEW=report HANDOFF_SIGNOFF_REPORT=required
HANDOFF_SIGNOFF_DIR=build/signoff/final-r5b`` (verdict PASS).

Pins: ``scripts/check_pins.py`` on base-r8's routed DEF against final-r5's: PASS, 253 pins equal in name,
net, direction, use, layer, shape and place. On the LEF abstracts (base-r8's against final-r5's): PASS, 253 pins equal.

Routed netlists: ``scripts/compare_revisions.py --base`` on base-r8's routed netlist and ``--final`` on
final-r5's, 4 threads, 1,021 s: COMPARE PASS. Of 14,525 results, 13,210 are equal and 1,315 superseded, each
within the supersede window; no mismatch. The final side's workload ran at 3.202 cycles a quote with 156 of
3,072 results superseded.

Not done in this run
--------------------

- The base revision on this flow stops at global route (base-r9). Run base-r8's sign-off PASS is on the
  flow before commit bea8087, so the two revisions are not yet signed off on one flow, and ``make signoff``
  of both from a fresh clone at one commit is still to be run. Release 1.0 waits for it.
- ``make check-pins-routed`` and ``make compare-netlists`` need both revisions routed in one clone; their
  scripts were run by hand here against base-r8's files, as above.
