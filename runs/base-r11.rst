Base revision r11: spare cells, decap and the monitor corridor through sign-off
================================================================================

This run takes the base revision with the three layout additions of release 1.1 from synthesis to the
sign-off command, on the flow of commits 9ff3950 to fc799af, to see what they cost and what sign-off makes
of them. It ran in the repository's own build folder on 2026-12-25, stage by stage
(``make global-route``, ``make eco``, ``make final``, then ``signoff run signoff/ive_base.toml -j 7`` by
hand), with ROUTE_THREADS at 12 as in run base-r10. Two files differ from the commits: ``flow/spares.tcl``
still lacked the supply fix below, and ``flow/finish.tcl`` still had the old last report. The final
revision went to global route only (below).

.. image:: images/base-r11-route.png
   :width: 480
   :alt: Routed base revision of run base-r11: SRAMs in orange, flops in blue, spare clusters in green,
         decap in pale green, the keep-out in red and the corridor in magenta

Result
------

The sign-off run failed on two checks, grid and ir, and passed the other 27, DRC, LVS and routing
among them:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 155 s
           fail pins: 2312 supply pins are on no net of their kind (global_connect ties cells that were
           added late): spare_00_tiehi_1/VDD, spare_00_tiehi_1/VSS, spare_00_xnor2_1/VDD, ...
   ERROR ir           0 of 1 items passed, 1123 s
           error run: the current of spare_00_tiehi_1, spare_00_xnor2_1, spare_00_xor2_1 and 1153 more
           cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL ive_base (not signed off): 27 passed; failed: grid, ir

The 2,312 pins are the supply pins of the 1,020 spare gates and 136 tie cells, which are dont_touch. The
placement log has the cause, once for each of them: ``global_connect`` skips dont_touch cells
(``[WARNING ODB-0383] ... will be skipped in global connections``). The spare flops, which are not
dont_touch, were connected. ``flow/spares.tcl`` now calls ``global_connect`` before it marks the cells
dont_touch (commit 9ff3950). The placement stage was run again with that fix, and the floorplan check
passed all nine items on it, the spares item with no fault. A copy of this run's finished database with
the 2,312 pins connected by script passed grid (7 of 7 items), ir and power (``signoff run --only
lock,grid,ir,power`` in a scratch folder): static drop 1.16% on VDD and 1.23% on VSS at 109.45 mW
(base-r10: 1.33% and 1.26%). The routed database of the fixed flow has not been made yet.

Stages
------

==================================== ============================= ===========================
Figure                               base-r10 (release 1.0)        base-r11
==================================== ============================= ===========================
Spare cells                          none                          68 clusters, 1,292 cells, 157 um2
Spare reach, worst kind              none                          35.5 um (inv), limit 40 um
Port registers off the mean at the   48.7 ps (alloc_sequence[15])  38.5 ps (alloc_sequence[15])
tree, after the moves
Global route overflow, usage         0, 24.58%                     0, 24.66%
Setup and hold at global route       +0.98 ps, +5.00 ps            +0.85 ps, +5.01 ps
Decap at global route                none                          15,976 cells, 3,192 um2, 21.0% of
                                                                   15,237 um2 of free sites
Detailed route time                  5,411 s                       6,283 s
Router peak (its own report)         43,268 MB                     44,116 MB (45,175,032 kB by GNU
                                                                   time, 43.1 GiB)
Violations after the first iteration not recorded                  29,120
ECO stage: cells changed, decap      14 cells                      68 cells, 29 decap cells (6.4 um2)
removed                                                            removed
ECO stage, router peak               26,822 MB                     27,360 MB
Sign-off run                         PASS, 27 checks               FAIL on grid and ir, 27 passed
Sign-off run, time and peak          not recorded                  1,733 s, 11.5 GiB at -j 7
==================================== ============================= ===========================

The router's memory grows with the share of the die that its first iteration has routed (15.9 GB at 10%,
31.9 GB at 30% and 38.5 GB at its end in run final-r6's log, and 33.9 GB at 50% here), and stays there in
the later iterations. The same route of run final-r6's database started with glibc's allocator limited to
two arenas, and with jemalloc, held about as much at the same progress (jemalloc: 15.1 GB at 10%), and
two arenas ran at half the speed, so the memory is the router's own data, not the allocator's. With decap,
spares and the corridor together the peak rose by 848 MB over run base-r10. With 47 GiB on the machine,
nothing else of more than about 2 GB may run beside a route, which is what ``make signoff`` now ensures.

Sign-off figures
----------------

=============================== ==================== ====================
Figure                          base-r10             base-r11
=============================== ==================== ====================
Placed cells                    98,056               99,357
Cell area                       17,526 um2           17,684 um2
Utilization at placement        49.6%                50.0%
Setup, func SS                  +13.6 ps             +23.5 ps
Hold, func FF                   +2.2 ps              +2.1 ps
Clock-pin slew at TT            31.2 ps              31.1 ps
Clock skew                      92.0 ps              87.4 ps
Port skew at the port registers 33.7 ps              30.8 ps
Power on the workload, TT       109.18 mW            109.45 mW
Clock power                     12.35 mW             12.46 mW
Leakage                         1.580 mW             1.580 mW
Static drop, VDD and VSS        1.33%, 1.26%         1.16%, 1.23% (supplies joined
                                                     by script)
Wire length                     769,080 um           771,402 um
=============================== ==================== ====================

The power rose by 0.27 mW, 0.11 mW of it in the clock network, against about 0.18 mW that the cell
estimates give for the 136 spare flops' clock pins. The decap is not in these figures, since it has no
Liberty view; its estimate is 50.5 pF and 0.15 uW at TT (the specification, section Decap).

Final revision
--------------

The final revision (run final-r7) went through global route on the same flow. Its hold repair there
started at -210.7 ps at msg_valid$_SDFF_PN0_/D, stopped with RSZ-0064 and left -63.66 ps, where run
final-r6 ended the same stage at +5.02 ps with 258 buffers. The stage's steps, rerun one at a time on its
tree database, put the -210.7 ps at the global route's parasitic estimate, before any repair:

.. code-block:: text

   12 82.43 14.27  27.71 232.42 ^ clkbuf_6_52_0_clk_regs/Y
   21 18.50 28.32 280.21 512.63 ^ clkbuf_leaf_209_clk_regs/Y
   [INFO GRT-0237] Net clknet_6_52_0_clk_regs global route wire length: 311.79um

The tree net clknet_6_52_0_clk_regs spans about 80 um and drives 11 leaf buffers. In run final-r6 it
crossed CTX3 on M6 in 134 um; here the global router's overflow passes moved it onto 312 um of M4 and M5,
and its leaf buffers' inputs read 649 ps of slew at SS. Without the overflow passes it read 119 um, and
with the corridor's blockage removed it still detoured (226 um), so neither the corridor nor decap (not yet
placed at that step) caused it. Repair leaves clock nets alone, so nothing stopped the stage. The hold
repair then stopped on the two port registers whose paths had 31 to 65 ps of setup, against 88 to 118 ps
for a hold buffer at SS.

The global-route stage now routes with ``-resistance_aware``, which on this tree database gave hold
+5.04 ps after the stage's repairs with 74 hold buffers, setup +0.72 ps and the net's worst leaf slew
102.7 ps, for about twice the global route's time (4.5 minutes), and moves clock wire from M5 to M6 and
M7. The stage also stops when any clock pin reads over the 320 ps slew limit at SS; run without
``-resistance_aware`` on the same tree database it stopped as it should::

   route: worst clock slew 649.2 ps at the slow corner, at clkbuf_leaf_209_clk_regs/A, of 25742 clock pins
   Error: global_route.tcl, 45 route: clock pin clkbuf_leaf_209_clk_regs/A reads 649.2 ps of slew, over
   the 320 ps limit

Both revisions were then taken to global route on that flow, with the spares' supply fix (runs base-r12 and
final-r8, ``make -j2 global-route-base global-route-final``):

=============================== ================== ================== ==================
Figure at global route          final-r7           base-r12           final-r8
=============================== ================== ================== ==================
Setup, hold                     +0.65, -63.66 ps   +0.52, +5.08 ps    +0.72, +5.04 ps
Hold buffers inserted           773 or more        46                 74
Worst clock-pin slew at SS      649 ps             142.5 ps           137.5 ps
Overflow, usage                 0, 25.75%          0, 24.63%          0, 25.68%
Global route time               98 s               129 s              208 s
Decap                           15,335 cells       16,009 cells       15,527 cells
=============================== ================== ================== ==================

Neither revision has been routed in detail with these changes.

Finishing, abstract and reports
-------------------------------

After the sign-off run, the new finishing stage, the hand-off's layout view and the two reports were run on
this run's ECO database by hand, outside make (make would have placed the fixed flow again first). The
finishing report's functional figures equal sign-off's: setup +23.451 ps at SS and hold +2.117 ps at FF,
with the same worst endpoints; in shift it lists 10,935 register clock pins behind clock gates that get no
rising edge. The abstract opens the keep-out on M1 to M4 and the corridor on M5, with two VDD and two VSS
ports on M5 over the keep-out, and ``scripts/check_abstract.py`` passed it (6 of 6 items) and its
self-test (9 broken copies). The floorplan check found no wire in the corridor. The SRAM clock report gives
advances of 7.9 to 47.9 ps at FF and worst SRAM input hold of 2.7 ps at u_intake.u_fwd.u_ram/wd_in[26].
The scan-enable report gives 33.8 ps at FF after the edge and 3,168 ps of the SS cycle left before it
under the shift constraints, and asks for scan_en at its port 2.38 ns before the clk edge at SS.

Not run
-------

The Liberty views, own checks other than the floorplan check, the self-tests other than the abstract's,
and ``signoff run --release`` were not run on this database.
