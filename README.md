# LAIWU-IVE

LAIWU-IVE is the implied-volatility quote engine of an options market-data ASIC. It takes option quotes
and forward updates on a 96-bit valid/ready link, normalizes each quote by its forward and strike,
forms an initial guess, and runs Newton steps with bisection fallback until the volatility converges.
Results leave on a second 96-bit link, out of order, tagged with the quote's sequence number. Tables,
strike contexts and limits are loaded over an 8-bit register ring. The block is one flat ASAP7
partition clocked at 900 MHz at the slow corner, with 12 SRAMs, and the chip carries four copies.

<img src="runs/images/base-r6-route.png" width="360" alt="Routed base revision, run base-r6: SRAMs in orange, flops in blue, the keep-out in red">

The base revision is **not signed off**. Its RTL is frozen at commit 107c782 (the final revision adds
logic only under a define, and the base RTL preprocesses to the same text) and its outline is fixed
(236.088 x 198.450 um core). The last sign-off run is base-r6 (`make signoff` from a clean checkout,
runs/base-r6.rst): SIGNOFF OPEN, with 25 checks passing, among them routing, DRC, LVS, clocks, power and
static drop, and setup (-5.6 ps), hold (-5.3 ps at FF) and signal slew (6 pins) listed in
`signoff/pending`.

Since then the timing ECO stage converges on base-r6's routed database and is on by default
(runs/base-r6-eco.rst), the scan chains are ordered by clock leaf, the SRAM clock taps are held to a
window and the power grid is built at its final width. Run base-r7 (runs/base-r7.rst) is `make signoff`
of both revisions from a clean clone with those changes. Its base revision routed clean with setup
+10.1 ps, hold -5.1 ps at an SRAM input and 7 slew pins on the routed SPEF, and with 1,207 hold buffers
at the clock tree where base-r6 had 5,685. Its ECO stage left 45 router violations after its own passes,
and that run had not reached the sign-off command when this was written.

The final revision adds superseded-quote retirement under the define `IVE_SUPERSEDE`
(`designs/final.json`, `signoff/ive_final.toml`). Its bench, coverage and mutants pass, and its results
equal the base's on every quote that it does not supersede (`make compare-revisions`). In run final-r3,
the final revision of the same run, it is placed in the base's outline with the same pins and globally
routed (setup +1.5 ps, hold +5.0 ps, no overflow). It is not routed in detail or signed off yet.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. Run base-r6 is `make signoff` from a
clean checkout, finished at commit 7019f57 with the timing ECO stage off (runs/base-r6.rst). Run base-r4 is
the flow of commit 9b9eef7 with `ECO=0` (runs/base-r4-route.rst). Run base-r3 was routed with `ROUTE_END_ITERATION=0`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 1.111 ns at SS, setup slack >= 0 | +9.1 ps, TNS 0 (placement parasitics, ideal clocks) | base-r6, `make place` |
| Setup, routed | slack >= 0 in func and shift, SS | -5.6 ps in func (1 endpoint), +473 ps in shift (no ECO stage); +10.1 ps on the routed SPEF before the ECO stage | base-r6 sign-off; base-r7 ECO stage |
| Hold, routed | slack >= 0 at SS, TT and FF | -2.2, -0.5 and -5.3 ps; 3, 1 and 15 endpoints (no ECO stage); -5.1 ps on the routed SPEF before the ECO stage | base-r6 sign-off; base-r7 ECO stage |
| Clock-pin slew at TT | at most 60 ps | pass, 37.7 ps | base-r6 sign-off |
| Signal slew at SS | at most 0.32 ns | 6 pins over, worst 0.342 ns (no ECO stage) | base-r6 sign-off |
| Throughput | at most 4.0 cycles a quote | 3.276 | base-r6 sign-off, bench `+test=workload` |
| Passes a quote | about three (at least 2.7) | 3.243 | base-r6 sign-off, bench `+test=workload` |
| Latency, one pass | at most 60 cycles | 52 | base-r6 sign-off, bench `+test=latency` |
| Latency, each further pass | at most 30 cycles | 24 | base-r6 sign-off, bench `+test=latency` |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass; 99.6% and 99.5%; 29 of 30 and 19 of 20 | base-r6 sign-off |
| Netlists | bench on both netlists, equivalence, RTL match, structure, crossings | pass | base-r6 sign-off |
| Slots | 40 to 64 | 40 | base-r4 |
| Cells | about 48,000 placed (plan) | 90,110 synthesized, 92,704 placed, 102,797 routed | base-r6 |
| Utilization | 50% at placement | 49.6% (16,406 um2 of cells over 33,105 um2 of rows) | base-r6, `make check-floorplan` |
| Aspect | 1.0 to 1.3 | 1.190 (236.088 x 198.450 um core) | base-r6 |
| Keep-out, pin sides, macro orientation | as specified | pass, placed and routed | base-r6, floorplan check on the placed and routed databases |
| Scan | 16 chains, each shifts | 16 chains (15 of 1,504-1,505 flops, 1 of 455); all 16 shift in the routed netlist | base-r6, `scripts/scan_shift.py` |
| Reset from an unknown state | no control output unknown | none in 6 runs (RTL and routed netlist) | base-r6, `scripts/xcheck.py` |
| SLVT share | at most 25% | 0.4% of routed cells (384 of 102,797) | base-r6 |
| Global route | no overflow | 0 overflow, 24.4% of resources | base-r6 |
| Detailed route, DRC, LVS | clean | 0 router violations after 7 iterations; routing, DRC and LVS pass | base-r6 |
| Power and static drop | at most 3% drop per rail | 109.3 mW (60.8 mW of it the SRAMs' stated power); drop 1.54% (VDD), 1.45% (VSS) | base-r6 sign-off, bench `+test=workload` with ring_clk at 10 ns |
| Sigma accuracy | stated in the specification | 5.2e-4 worst relative, \|k\| up to v | `model/ive_accuracy.py --spread 1` |
| Final revision, placed | same outline and pins; near 54% | +4.7 ps at SS (placement parasitics); 50.1% (16,570 um2 of cells); pins equal to the base's | final-r1 |
| Final revision, function | supersede window as specified; base results on every quote not superseded | bench 11 runs pass; coverage 99.6% and 99.5%; mutants 29 of 30 and 19 of 20; 13,210 of 14,525 results equal to the base's, 1,315 superseded, each within the window | `signoff run signoff/ive_final.toml --only design,bench,coverage,mutants` and `make compare-revisions` at commit 3d3b063 |
| Final revision, throughput | at most 4.0 cycles a quote | 3.202 (3.166 passes a quote) on the base's workload, 156 of 3,072 quotes superseded | bench `+test=workload +revision=final`, `make compare-revisions` at commit 3d3b063 |

The placed cell count is twice the plan's estimate. The exact-width multipliers and the pipeline flops
that carry the loop's token account for most of it, and the planned size is corrected in the
specification, section Floorplan.

## Using the repository

You need the installed tools `signoff` (the project's sign-off), `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout`, Python 3 and `flock` (util-linux, for `make signoff`). The ASAP7 kit and its flow platform are read from `$FLOW_HOME`
(default `/opt/orfs/flow`); nothing of the kit is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: generated files against their generators, model accuracy, the bench of both revisions, coverage and mutants through `signoff`, the comparison of the two revisions' results, the flow of both revisions through placement with `signoff --early`, the pin comparison, the floorplan check and its self-test |
| `make bench` | `signoff run signoff/ive_base.toml --only lock,design,bench` |
| `make place REV=base THREADS=8` | synthesis, floorplan, power grid and placement, one database a stage under `build/base/` |
| `make cts`, `make global-route`, `make route`, `make eco` | clock tree, global route with repair, detailed route, and the timing ECO stage on the routed database (`ECO=0` passes the routed database through) |
| `make final` | everything up to the filled database, the GDS and the layout picture |
| `make route ROUTE_END_ITERATION=0` | stops the detailed router after its first iteration (a dirty route, as in run base-r3) |
| `make signoff` | both revisions side by side (`make -j2`), each through its flow with the ECO stage, the full sign-off run, the hand-off views, the own checks and their self-tests; then the pin comparison on the routed databases and abstracts and the comparison of the routed netlists' results. `ROUTE_THREADS` sets the router's threads; the router serves one revision at a time |
| `make signoff-revision REV=final` | the same for one revision |
| `make handoff` | the hand-off views of the finished revision in `build/REV/handoff/`: GDS, LEF, Liberty for each mode at SS, FF and TT, netlists, SPEF for each corner, SDC and the sign-off report (the integration notes, section Hand-off) |
| `make own-checks` | scan shift simulation, four-state reset simulation, floorplan and layout checks, the Liberty views against the layout |
| `make self-tests` | each own check run on broken inputs, where it must fail |
| `make compare-revisions`, `make compare-netlists` | every bench test on both revisions' RTL, or on their routed netlists, each result compared with the base's |
| `make tables cases` | regenerate the tables and the bench's case files from the model |
| `make place REV=final`, `make bench-final` | the final revision (define `IVE_SUPERSEDE`, `designs/final.json`) through placement; its bench |
| `make check-pins`, `make check-pins-routed` | the two revisions' pins compared on their placed databases, or on their routed databases and LEF abstracts, then the check failing on a moved pin |

Only SIGNOFF PASS from `signoff run` is signed off. Checks that are not met yet are listed in
`signoff/pending` with their figures.

The project's own checks cover what `signoff` does not:

| Check | Script | What it judges |
|---|---|---|
| Scan shift | `scripts/scan_shift.py` | a pattern shifted through each of the 16 chains of the routed netlist in Icarus, with the inversion at each flop and each chain's length and order |
| Four-state reset | `scripts/xcheck.py` | no control output unknown after reset, from an unknown state with traffic in flight, on the RTL and the routed netlist (design review R6) |
| Floorplan and layout | `scripts/check_floorplan.tcl` | utilization (placed), aspect, keep-out, pin sides, macro orientation, routing and supply layers, chains, SLVT share |
| Pin identity | `scripts/check_pins.py` | the two revisions' pins equal in name, net, direction, use, layer, shape and place, on DEF or LEF |
| Revision comparison | `scripts/compare_revisions.py` | every bench test on the base and final RTL or netlists; each result equal to the base's word or a superseded result that the bench's window check accepts |
| Liberty views | `scripts/check_liberty.py` | each view's clock-to-output arcs and setup and hold checks against OpenSTA on the routed netlist and its SPEF at the same corner, within 2 ps or 1% |

Timing is flat: the block is one level with no hardened sub-blocks, so `signoff`'s own timing of the
whole layout is the block's timing, and no flat timing across a hierarchy applies.

## Open points

- The base revision's setup, hold and slew misses of run base-r6 stand in `signoff/pending` until a
  sign-off run replaces them. On base-r6's routed database the ECO stage repaired all three classes and
  rerouted clean in 15 minutes (setup +1.63 ps, hold +2.01 ps), but left 3 slew pins on nets it had split
  without parasitics. It now repairs in rounds, one session a round, each on the last round's
  extraction; that version has not run to its end on a database yet.
- In run base-r7 the ECO stage's first round left 45 router violations (shorts between rerouted and
  untouched signal nets on M2 to M6, and M2 end-of-line keep-outs) that its passes over violation tiles
  did not clear, and it fell back to a plain detailed route of the whole die. Why the router keeps these
  shorts has not been read yet.
- Routed hold in run base-r7 misses by 5.1 ps at FF on SRAM data inputs (u_intake.u_fwd), which the
  clock-tree stage held at a 32 ps advance on placement parasitics. How far the SRAM advance moves from
  the tree to the routed database was not measured in that run.
- The router holds 35 to 44 GB on this block whatever its thread count (runs/base-r6-eco.rst), so two
  routes do not fit side by side in 48 GB. `make signoff` gives the router to one revision at a time.
- The estimate of global-route parasitics against extraction, net class by net class, has not been
  recorded yet; the global-route margins (hold 5 ps, slew 10%) are still set from the shifts seen in
  runs base-r4 to base-r6.
- Two mutants survive the bench, and the mutant check passes with them. In u_loop.u_normalize_v,
  `value == 0` cannot be reached by a valid token: a token's v is at least 2 on entry and stays at least 1
  on every pass. This was argued by hand and held in simulation over 47,321 head tokens; it has no formal
  proof. In u_ring_core, `state == DECODE` in the bubble request only delays a loop-table access by one
  clk cycle. The interface leaves that timing open, so a test for it would pin behaviour that is not
  specified.
- The final revision is not routed in detail or signed off. It adds about 1% of cell area, not the 8%
  that the plan assumed, so it fills the outline to 50.1%, not 54%. Its pins are compared on placed
  databases in CI; the comparison on routed databases and abstracts (`make check-pins-routed`) and on
  routed netlists (`make compare-netlists`) waits for its route.
- `make compare-revisions` compares every result of the two revisions by sequence number. Two sets of
  repeated quotes stay on one context and side, and are only checked against the supersede window: the
  workload's (156 of 3,072 superseded) and the forward run's context-write phase. The stress run also
  repeats one quote in eight on purpose.
- The Liberty views carry no on-chip variation derates, as `write_timing_model` leaves the SDC's derates
  out; `scripts/check_liberty.py` therefore judges them against timing without derates. The abstract
  obstructs the keep-out on every layer (the integration notes, section Supplies and keep-out).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact reference model, table and case generators, accuracy report |
| `rtl/` | Verilog, one module per file; top `laiwu_ive` |
| `tb/` | top-level bench and the project's own SRAM simulation models |
| `tests/cases/` | generated tables and bench programs, with their generators in `model/` |
| `tests/unit/` | unit benches of the loop, intake, slot control and ring |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | the Tcl flow, one file a stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | the run table and a record of each run that decided something |
