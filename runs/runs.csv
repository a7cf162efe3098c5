run,date,commit,stage,slots,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
base-r1,2026-12-22,1992829,placement,48,-422,-91.8,,0,,17124,96366,first placement of the full RTL; no timing repair in the placement stage; global route trial without overflow
base-r2,2026-12-22,107c782,placement,40,10,0.0,,,,16406,92693,long paths split in the RTL; synthesis with a 700 ps ABC target; setup repair at placement
base-r3,2026-12-23,9f21a21,detailed route stopped after its first iteration,40,-13.1,-0.034,-11.5,0,28487,18000,102802,stock clock tree with 5 ps hold margin; routed with ROUTE_END_ITERATION=0; sign-off timing on the dirty route; DRC and LVS fail on its violations
base-r4,2026-12-23,9b9eef7,routed without the timing ECO stage,40,8.7,0.0,-5.9,0,0,17990,102665,cells padded one site in detailed placement; leaf clock buffers moved to their registers; detailed route clean after 5 iterations; M8 and M9 straps widened at finishing; ECO=0
final-r1,2026-12-23,40384f0,placement,40,4.7,0.0,,,,16570,93671,final revision with IVE_SUPERSEDE on the base outline and flow of 7f7674e; floorplan check and pin identity pass
base-r5,2026-12-23,7f7674e,"routed; stopped in the ECO stage, not finished (make signoff from a clean checkout)",40,-11.0,-0.011,-4.7,0,0,,107553,tie-fed port buffers at their ports; slew margin 10% and hold margin 12 ps at global route; slacks are the ECO stage's reading of the routed SPEF before repair; 14 slew pins; route clean after 8 iterations
final-r2,2026-12-23,4898330,global route,40,1.9,0.0,5.0,0,,18400,104044,final revision through clock tree and global route on the flow of 4898330 at 3 threads; 5970 hold buffers at the clock tree; SRAM u_intake.u_ctx2 clocked 18 ps late at FF
base-r6,2026-12-24,7019f57,sign-off run without the timing ECO stage (make signoff from a clean checkout),40,-5.6,-0.006,-5.3,0,0,18010,102797,clean clone of 4898330; global-route hold margin back to 5 ps; detailed route clean after 7 iterations (79 min); ECO reroute stopped twice by DRT-1231 and did not converge; SIGNOFF OPEN with setup; hold and slew pending
base-r6-eco,2026-12-24,512eae7,timing ECO stage on base-r6's routed database (scratch folder; not a make run),40,1.63,0.0,2.01,,0,,,clock-tree non-default rules removed before the reroute; 54 cells changed; rerouted clean in 920 s at 8 threads; 25 GB peak; 3 slew pins left on split nets
base-r7,2026-12-24,3cdaaf3,sign-off run after the ECO stage (make signoff from a clean clone),40,10.2,0.0,1.4,0,0,17525,97988,scan chains in clock-leaf order (1207 hold buffers at the tree); SRAM clock window; M8/M9 at final width; routed SPEF read setup +10.1 and hold -5.1 ps before the ECO stage; ECO left 45 router markers that DRC and LVS do not see; every sign-off item passed; first verdict FAIL only on stale pending rows; cells counted after global route
final-r3,2026-12-24,9d8c461,global route; detailed route stopped for memory,40,1.5,0.0,5.0,0,,,99032,final revision of run base-r7; 1202 hold buffers at the tree; SRAM advance 27.4 to 45.7 ps at FF
base-r8-eco1,2026-12-24,7f61c1a,ECO stage failed (make final in the base-r7 clone),40,10.12,0.0,-5.12,,,,,ECO stage of f77198e on base-r7's route; the 45 router markers came back after their 24 nets were unrouted and routed twice; stage stopped after 51 min; the router's checker finds none of them in base-r7's written ECO database
base-r8,2026-12-24,1e85f92,sign-off run (make signoff in the base-r7 clone brought forward),40,10.4,0.0,2.3,0,0,17520,98005,SIGNOFF PASS; ECO stage with SPEF for each corner: 17 cells; 27 router markers checked and not in the written database; pins and own checks pass
final-r4,2026-12-24,1e85f92,sign-off run (make signoff in the base-r7 clone brought forward),40,8.8,0.0,1.5,0,0,17697,99042,SIGNOFF FAIL on clocks only: port skew 62.7 ps on 17 port registers and clock slew 102.8 ps at TT on 5 pins; route 5725 s at 12 threads peak 46.3 GB; ECO 10 cells clean
base-r9,2026-12-24,bea8087,global route (make global-route in the clean clone of run final-r5),40,0.98,0.0,5.0,0,,,,clock tree of bea8087: 23 leaves split at macros; 53 port registers moved; worst port register 37.3 ps at SS on the global-route estimate (48.5 in base-r8); 1227 hold buffers at the tree; not routed
final-r5,2026-12-24,bea8087,sign-off run (make signoff-revision REV=final from a clean clone; second sign-off run at 69083c9),40,24.1,0.0,2.2,0,0,17715,99189,SIGNOFF PASS (second sign-off run after the pending list was emptied; the first failed only on the two stale rows); clock slew 38.0 ps at TT and port skew 43.0 ps at SS; route 5959 s at 12 threads with 0 violations; ECO 18 cells clean; base revision on this flow only to global route (base-r9)
base-r10,2026-12-25,c1bde56,sign-off run (make signoff from a clean clone; finished by hand after an out-of-memory stop of the final ECO stage),40,13.6,0.0,2.2,0,0,17526,98056,SIGNOFF PASS 27 checks; clock slew 31.2 ps at TT and port skew 33.4 ps at SS; route 5411 s at 12 threads with 0 violations; ECO 14 cells clean; own checks and self-tests pass
final-r6,2026-12-25,c1bde56,sign-off run (make signoff from a clean clone; ECO stage and make signoff-revision REV=final rerun by hand after two out-of-memory stops),40,24.1,0.0,2.2,0,0,17715,99189,SIGNOFF PASS 27 checks; databases the same bytes as final-r5; check-pins-routed PASS 253 pins; compare-netlists PASS 13210 equal 1315 superseded 0 mismatch
base-r11,2026-12-25,fc799af,sign-off run (stage by stage in the repository's build; flow/spares.tcl before its supply fix and the old finishing report),40,23.5,0.0,2.1,0,0,17684,99357,"SIGNOFF FAIL on grid and ir only: the 2,312 supply pins of the dont_touch spare gates and tie cells were on no net (fixed in the flow, not rerouted); 27 checks passed with DRC and LVS; 68 spare clusters and 15,976 decap cells; route 6,283 s at 12 threads, router peak 44,116 MB; ECO 68 cells, 29 decap cells removed"
final-r7,2026-12-25,fc799af,global route,40,0.65,0.0,-63.66,0,,,,"hold repair at global route stopped with RSZ-0064 (started at -210.7 ps at msg_valid): the overflow passes moved clknet_6_52_0_clk_regs onto 312 um of M4 and M5, 649 ps of slew at its leaf buffers; run final-r6 ended this stage at +5.02 ps; not routed"
base-r12,2026-12-25,dc2ac29,global route (spares with joined supplies; global route resistance-aware with the clock-slew stop),40,0.52,0.0,5.08,0,,,,"worst clock-pin slew 142.5 ps at SS; 46 hold buffers; decap 16,009 cells, 3,197 um2; all nine floorplan items pass at placement"
final-r8,2026-12-25,dc2ac29,global route (as base-r12),40,0.72,0.0,5.04,0,,,,"worst clock-pin slew 137.5 ps at SS, where final-r7 read 649 ps; 74 hold buffers; decap 15,527 cells, 3,065 um2"
base-r13,2026-12-25,7793f19,"global route; detailed route stopped in its fourth iteration (one-call make signoff from a fresh clone, ended by a watch script's wrong pattern)",40,0.52,0.0,5.08,0,,,,"global route repeated base-r12 exactly; route iterations 58, 77 and 53 min with 27,999, 3,137 and 1,879 violations, 793 at 70% of the fourth; router peak 43,709 MB; no route database written"
final-r9,2026-12-25,7793f19,global route (the same call as base-r13),40,0.72,0.0,5.04,0,,,,"repeated final-r8 exactly; not routed in detail"
base-r14,2026-12-26,8b2f7e4,"sign-off run (make signoff-revision REV=base in a fresh clone, from run base-r13's stages to the tree)",40,3.7,0.0,2.2,0,0,17669,99217,"global route with M2 0.65 and M3 0.45: iterations 0 to 2 20-29% faster than base-r13 on the same machine; route clean after 7 iterations in 10,822 s at 12 threads, peak 44,888 MB; ECO 21 cells, 1 decap removed, 1,609 s, 27.0 GiB; SIGNOFF PASS ive_base 28 checks; clock slew 26.1 ps at TT, port skew 27.6 ps, drop 1.15%/1.24%, 109.32 mW; base revision only"
final-r10,2026-12-26,8b2f7e4,global route (make global-route REV=final in the clone of base-r14),40,0.32,0.0,5.03,0,,,,"M2 demand 209,129 against 286,426 in final-r9; 81 hold buffers; decap 15,540 cells, 3,066 um2; not routed in detail"
base-r15,2026-12-26,b7aa14f,"sign-off run (make signoff from a fresh clone of cebd43d, stopped after the tree for the reset budget and restarted at b7aa14f; later steps run in turn by the same targets at 84e05ed)",40,8.2,0.0,2.1,0,0,17636,99167,"reset pins gate their ports and posts (RTL change after the freeze); rst_n fall budget 50 ps after 100 ps missed by 26.6 ps at the tree (final); route clean in 6,557 s at 12 threads, peak 44,869 MB; ECO 16 cells, 3 decap removed, 665 s; SIGNOFF PASS ive_base 28 checks; clock slew 31.7 ps, port skew 20.9 ps, drop 1.43%/1.28%, 109.16 mW; own checks and self-tests pass (Liberty check after two script fixes)"
final-r11,2026-12-26,b7aa14f,global route (the same call as base-r15); detailed route started after base-r15's sign-off target,40,0.02,0.0,5.03,0,,,,"placement -10.24 ps (q_ready), tree +0.64 ps; 64 hold buffers at global route; decap 15,524 cells, 3,062 um2; wire 979,172 um"
final-r12,2026-12-27,d364489,"sign-off run (the targets of make signoff from a fresh clone, in turn from one script, final revision first)",40,22.3,0.0,1.9,0,0,17810,100318,"route clean after 9 iterations in 8,149 s at 12 threads, peak 46,646 MB; ECO 15 cells, 833 s; SIGNOFF PASS ive_final 28 checks; clock slew 29.0 ps, port skew 26.9 ps, drop 1.26%/1.29%, 109.63 mW; own checks and self-tests pass; check-pins-routed PASS 253 pins"
base-r16,2026-12-27,d364489,"sign-off run (the same script as final-r12)",40,8.2,0.0,2.1,0,0,17636,99167,"every figure through the ECO stage equal to base-r15; route clean after 7 iterations in 6,805 s; SIGNOFF PASS ive_base 28 checks, every recorded figure equal to base-r15; compare-netlists PASS 13246 equal 1315 superseded 0 mismatch"
