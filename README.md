# LAIWU-IVE

LAIWU-IVE is the implied-volatility quote engine of an options market-data ASIC. It takes option quotes
and forward updates on a 96-bit valid/ready link, normalizes each quote by its forward and strike,
forms an initial guess, and runs Newton steps with bisection fallback until the volatility converges.
Results leave on a second 96-bit link, out of order, tagged with the quote's sequence number. Tables,
strike contexts and limits are loaded over an 8-bit register ring. The block is one flat ASAP7
partition clocked at 900 MHz at the slow corner, with 12 SRAMs, and the chip carries four copies.

<img src="runs/images/base-r7-route.png" width="360" alt="Routed base revision, run base-r7: SRAMs in orange, flops in blue, the keep-out in red">

The base revision is **signed off**: run base-r7 gave SIGNOFF PASS. Its RTL is frozen at commit 107c782 (the final revision adds
logic only under a define, and the base RTL preprocesses to the same text) and its outline is fixed
(236.088 x 198.450 um core). The sign-off run before it, base-r6, was SIGNOFF OPEN with setup, hold and slew misses
(runs/base-r6.rst).

Run base-r7 (runs/base-r7.rst) is `make signoff` of both revisions from a clean clone, with the timing
ECO stage on, the scan chains ordered by clock leaf, the SRAM clock taps held to a window and the power
grid built at its final width. Its base revision routed clean, and after the ECO stage the sign-off
command passed every check item: setup +10.2 ps, hold +1.4 ps, no slew pin over the limit, routing, DRC,
LVS, static drop 1.31% and 1.26%. That run failed only on the three stale rows that `signoff/pending`
still held; with the list emptied, the same command on the same databases gave SIGNOFF PASS (27 checks
passed, lock not applicable in the clone). The own checks passed on that build: scan shift on all 16
chains, the four-state check, the floorplan check and the Liberty views against the layout. The ECO stage left 45 of the router's own markers in that run (not seen by DRC or
LVS), and a fix that reroutes their nets has not run yet.

The final revision adds superseded-quote retirement under the define `IVE_SUPERSEDE`
(`designs/final.json`, `signoff/ive_final.toml`). Its bench, coverage and mutants pass, and its results
equal the base's on every quote that it does not supersede (`make compare-revisions`). In run final-r3,
the final revision of the same run, it is placed in the base's outline with the same pins and globally
routed (setup +1.5 ps, hold +5.0 ps, no overflow). Its detailed route was stopped for memory, so it is
not routed in detail or signed off yet.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. Run base-r7 is `make signoff` from a
clean clone of commit 2186936, brought to commit 3ae572e before its detailed route and to 3cdaaf3 for the
sign-off command's second run (runs/base-r7.rst). Run base-r6 is `make signoff` from a clean checkout,
finished at commit 7019f57 with the timing ECO stage off (runs/base-r6.rst). Run base-r4 is
the flow of commit 9b9eef7 with `ECO=0` (runs/base-r4-route.rst). Run base-r3 was routed with `ROUTE_END_ITERATION=0`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 1.111 ns at SS, setup slack >= 0 | +9.1 ps, TNS 0 (placement parasitics, ideal clocks) | base-r6, `make place` |
| Setup, routed | slack >= 0 in func and shift, SS | +10.2 ps (base-r6 without the ECO stage: -5.6 ps) | base-r7 sign-off |
| Hold, routed | slack >= 0 at SS, TT and FF | +1.4 ps at the worst corner (base-r6 without the ECO stage: -5.3 ps at FF) | base-r7 sign-off |
| Clock-pin slew at TT | at most 60 ps | pass, 38.3 ps | base-r7 sign-off |
| Signal slew at SS | at most 0.32 ns | pass (base-r6 without the ECO stage: 6 pins over) | base-r7 sign-off |
| Throughput | at most 4.0 cycles a quote | 3.276 | base-r7 sign-off, bench `+test=workload` |
| Passes a quote | about three (at least 2.7) | 3.243 | base-r7 sign-off, bench `+test=workload` |
| Latency, one pass | at most 60 cycles | 52 | base-r7 sign-off, bench `+test=latency` |
| Latency, each further pass | at most 30 cycles | 24 | base-r7 sign-off, bench `+test=latency` |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass; 99.6% and 99.5%; 29 of 30 and 19 of 20 | base-r7 sign-off |
| Netlists | bench on both netlists, equivalence, RTL match, structure, crossings | pass | base-r7 sign-off |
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
| Power and static drop | at most 3% drop per rail | 109.2 mW; drop 1.31% (VDD), 1.26% (VSS), M8 and M9 built at their final width | base-r7 sign-off, bench `+test=workload` with ring_clk at 10 ns |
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

- Run base-r7 ran the ECO stage of commit 3ae572e. Commit f77198e changes that stage after the run: it
  unroutes the nets named in the router's report and routes again, and stops when router violations are
  left, where the stage of base-r7 wrote the database with 45 of the router's markers (shorts and M2
  end-of-line keep-outs that DRC and LVS passed). That version has not run, so the SIGNOFF PASS rests on
  the flow of commit 3ae572e, not on a `make signoff` of the latest commit.
- Hold passes by only 1.4 ps in run base-r7. Before its ECO stage the routed hold missed by 5.1 ps on
  SRAM data inputs (u_intake.u_fwd), which the clock-tree stage had held at a 32 ps advance on placement
  parasitics. How far each SRAM's advance moves from the tree to the routed database was not measured.
- The router holds 35 to 44 GB on this block whatever its thread count (runs/base-r6-eco.rst), so two
  routes do not fit side by side in 48 GB. `make signoff` gives the router to one revision at a time.
- The global-route estimate against extraction is recorded for run base-r6 (runs/base-r6-correlation.rst):
  the hold shifts come from the clock (the trunk's spacing rule and shorter leaf routes), the slew and
  setup misses from weak drivers on long M5 and M6 wires. Margins of 25% slew, 15 ps setup and 17 ps hold
  at global route were tested there (2,948 hold buffers, 75 minutes of repair) but are not in the flow.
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
