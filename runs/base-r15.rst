Runs base-r15 and final-r11: reset pins that close their ports from the first edge
==================================================================================

Both revisions took quotes, sent result words and passed ring bytes for up to three edges after a reset
pin fell, because the links and the ring node saw only the synchronized reset, which the two-flop
synchronizer raises two edges after the pin. A write frame whose status byte came at the first low
ring_clk edge was answered, posted and performed. The RTL of both revisions changed after the freeze
(commit cebd43d): rst_n now gates q_ready, r_valid, the result link's take of a word and the core's
taking of a ring request, and ring_rst_n gates ring_out_valid and the node's post. The pins' falls are
timed to their clocks, so both revisions were built again from synthesis, with the flow of release 1.1
(spares, decap and the monitor corridor) unchanged.

The bench and the four-state check had allowed three or four edges of transfers after a fall. They now
judge every edge at which a pin is low (commit 84e05ed), and the new bench run ``+test=reset_edge`` drops
rst_n 30 ps and 0.7 ns after an edge that took a quote with a result waiting, and ring_rst_n so that a
write frame's status byte comes at the first and the second low edge. On the RTL before the fix:

.. code-block:: text

   BENCH FAIL [149.430 ns, cycle 135] q_ready high at clk edge 1 of a core reset
   BENCH FAIL [149.430 ns, cycle 135] r_valid high at clk edge 1 of a core reset
   BENCH FAIL [149.430 ns, cycle 135] quote 3 taken at clk edge 1 of a core reset
   BENCH FAIL [1015.300 ns, cycle 914] ring_out_valid high at ring_clk edge 1 of a ring reset
   BENCH FAIL [1825.300 ns, cycle 1643] CTX word 20 is a503b4951274d676f31eecf87565ddd5 after a ring
   reset with the status byte at edge 1, expected 5afc4b6aed8b29890ce113078a9a222a

reset_core, reset_ring, reset_both and ring failed there too (bench 10 of 15), and the four-state check
failed its power-up, core and ring runs. Only the write whose status byte came at the first low edge was
performed; with the status byte at the second low edge, the ring reset reached the core side of the
handshake in the same clk cycle as the request, which was dropped. On the fixed RTL the bench passes 15 of
15 runs (base) and 16 of 16 (final), and the four-state check's three RTL runs pass.

Reset budget
------------

The first call (``make signoff THREADS=7 SIGNOFF_ARGS=--record`` in a fresh clone of commit cebd43d) gave
rst_n's fall a budget of 100 ps. In the final revision the path from rst_n on the south edge to r_valid on
the east edge missed:

.. code-block:: text

   placement, final       r_valid (output)    517.70  546.09  -28.39 (VIOLATED)
   clock tree, final      worst slack max -26.58, tns max -26.58
   clock tree, base       worst slack max -0.28

Most of the 445 ps from pin to port is wire across the block (a 235 ps stage into the output buffer), which
repair could not shorten. The call was stopped after the tree stage and the budget set to 50 ps (commit
b7aa14f), which leaves about 470 ps. make took synthesis and floorplan from the first call, whose inputs
were the same bytes, and started again at placement.

============================== ======================== ========================
Figure                         base-r15                 final-r11
============================== ======================== ========================
Placement, setup               +2.89 ps                 -10.24 ps (q_ready)
Clock tree, setup and hold     -0.28 ps, +4.80 ps       +0.64 ps, +4.64 ps
Global route, setup and hold   +2.74 ps, +5.02 ps       +0.02 ps, +5.03 ps
Hold buffers at global route   91                       64
Wire length, overflow          953,538 um, 0            979,172 um, 0
M2 and M3 demand               51.78%, 44.19%           52.81%, 45.07%
Decap                          15,924 cells, 3,195 um2  15,524 cells, 3,062 um2
Global-route stage             525 s (side by side)     461 s (side by side)
============================== ======================== ========================

At placement the final revision's worst path ran from u_link.ready through the enable buffers of the
quote word's registers to the AND with rst_n and q_ready. The tree stage's repair cleared it.

Order of the stages
-------------------

On this machine the remaining stages in ``make signoff``'s order (both routes, then both sign-off targets)
would have ended after the working session. After the base revision's route had started, the call's own
make was stopped between its steps and its running ``make eco REV=base`` left to finish. The rest ran in
turn from a script in the same clone: ``make signoff-revision REV=base THREADS=14 SIGNOFF_ARGS=--record``,
then ``make eco REV=final THREADS=7``, ``make signoff-revision REV=final THREADS=14 SIGNOFF_ARGS=--record``,
``make check-pins-routed`` and ``make compare-netlists THREADS=14``. These are the targets that
``make signoff`` calls. The clone was brought to commit 84e05ed before the sign-off runs, so that they read
the new bench; the flow's inputs did not change with it.

Base revision
-------------

The route came out clean after seven iterations in 6,557 s at 12 threads (violations 26,235, 2,751,
1,338, 52, 2, 2 and 0; iterations of 26, 31, 22, 12, 5, 2 and 11 minutes), with a peak of 44,869 MB.
This machine routed about 1.65 times as fast as that of run base-r14 (10,822 s).

.. code-block:: text

   eco: setup 8.16 ps, hold -2.33 ps, 19 slew and 0 capacitance violations
   eco: round 1, 3 decap cells (0.5 um2) removed beside 16 new or resized cells
   eco: round 1, 0 routing violations left in the router
   eco: setup 8.15 ps, hold 2.12 ps, 0 slew and 0 capacitance violations
   flow: 5_3_eco took 665 s, peak 26.2 GiB

The finishing stage (380 s) read the ECO stage's figures in func (setup +8.151 ps at SS, hold +2.119 ps
at FF). At FF and TT its worst setup path is rst_n to r_valid (+212.6 and +165.1 ps).

.. code-block:: text

   signoff run signoff/ive_base.toml -j 14 --out build/signoff/base --record
   SIGNOFF PASS ive_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: base took 1135.80 s, peak 12102096 kB

The crossings check lists the reset pins' own entries as taken on their reason, not verified
(``other/rst_n, other/ring_rst_n``).

=============================== ==================== ==================== ====================
Figure                          base-r10 (release    base-r14             base-r15
                                1.0)
=============================== ==================== ==================== ====================
Placed cells                    98,056               99,217               99,167
Cell area                       17,526 um2           17,669 um2           17,636 um2
Setup, func SS                  +13.6 ps             +3.7 ps              +8.2 ps
Hold, func FF                   +2.2 ps              +2.2 ps              +2.1 ps
Clock-pin slew at TT            31.2 ps              26.1 ps              31.7 ps
Clock skew                      92.0 ps              84.3 ps              59.8 ps
Port skew at the port registers 33.7 ps              27.6 ps              20.9 ps
Power on the workload, TT       109.18 mW            109.32 mW            109.16 mW
Clock power                     12.35 mW             12.43 mW             12.29 mW
Static drop, VDD and VSS        1.33%, 1.26%         1.15%, 1.24%         1.43%, 1.28%
Wire length                     769,080 um           768,871 um           758,133 um
Coverage, lines and branches    99.6%, 99.5%                              99.59%, 99.52%
Mutants, all and control        29 of 30, 19 of 20                        29 of 30, 19 of 20
=============================== ==================== ==================== ====================

The decap is not in the power and drop figures, since it has no Liberty view.

Own checks
----------

The sign-off target went on to the hand-off views, the own checks and their self-tests, where the Liberty
check failed on every functional view:

.. code-block:: text

   check_liberty [slow:func]: FAIL laiwu_ive_func_SS.lib: ring_out_valid rising_edge rise: view 564.192 ps,
   timer 4618.237 ps, difference -4054.045 ps beyond 46.18 ps
   check_liberty [typical:func]: FAIL laiwu_ive_func_TT.lib: r_valid rising_edge rise: view 496.213 ps,
   timer 576.969 ps, difference -80.756 ps beyond 5.77 ps

The check measured each output's clock-to-output arc as the worst path to the port, which now starts at
rst_n or ring_rst_n, with the pin's input delay, rather than at a register. The views were right: they hold
those paths as combinational arcs of their own. The check now cuts the reset pins' paths in its session
(commit ed3dae5), and, run again by hand on the same views, passed 6 of 6. Its self-test then failed on
one case: the view cut in half was reported as missing a pin, not as unparsed, because the new arcs moved
the middle of the file between two pin groups. The reader now requires the cell group to close (commit
5876f6c), and the self-test, run again by hand, passed 7 of 7. make had stopped the own checks at the
Liberty check, so the abstract check was run by hand afterwards.

======================================== ==========================================================
Check                                    Result
======================================== ==========================================================
Scan shift, routed netlist               PASS: 16 chains, 1601 cycles, 136 spare flops left out,
                                         390 s
Four-state check, RTL and routed netlist PASS, 6 runs without an unknown control output (every edge
                                         with a reset pin low judged)
Floorplan check, placed and routed       every item passed; utilization 49.9% at placement, spares
                                         68 clusters, worst reach 35.1 um
Liberty check                            PASS, 6 of 6 views (after commit ed3dae5)
Abstract check                           PASS, 6 of 6 items
Floorplan check's self-test              PASS, 14 cases, 108 s
Scan-shift check's self-test             PASS, chains 3 and 9 broken and found
Four-state check's self-test             PASS, 2 of 2 mutants caught
Abstract check's self-test               PASS, 9 bad copies each fail on their item
Liberty check's self-test                PASS, 7 of 7 (after commit 5876f6c)
======================================== ==========================================================

The SRAM clock report gives advances of 30.4 to 47.1 ps early and 55.4 to 84.8 ps late, and a worst SRAM
input hold of 10.6 ps at u_loop.u_rcpg.u_ram/addr_in[5]. The scan-enable report reads 23,192 enable pins,
latest 2,423.7 ps at SS and earliest 149.2 ps at FF on clk. The sign-off target took 4,071 s in all.

Final revision
--------------

The final revision's detailed route started at 19:08 UTC, after the base revision's sign-off target, at 12
threads. Its peak reached 45,233 MB in the second iteration, with about 1 GB of the machine free. At 21:00
UTC it was in its seventh iteration:

=========== ============ ===============
Iteration   Violations   base-r15
=========== ============ ===============
0           26,907       26,235
1           2,926        2,751
2           1,598        1,338
3           79           52
4           11           2
5           9            2
=========== ============ ===============

Not run
-------

The final revision's ECO stage, finishing, sign-off run, hand-off views and own checks on the RTL with the
reset fix; the pin comparison on the routed databases and abstracts (``make check-pins-routed``); the
comparison of the routed netlists' results (``make compare-netlists``); ``make handoff-figures``;
``signoff run --release``. The pin comparison on the placed databases (``make check-pins``) is part of
``make ci``.
