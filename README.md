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
(236.088 x 198.450 um core). Run base-r6 is `make signoff` from a clean checkout, through GDS, the
sign-off command, the hand-off views and the own checks (runs/base-r6.rst). Its verdict is SIGNOFF
OPEN: 25 checks pass, among them routing, DRC, LVS, clocks, power and static drop, and the three misses
are listed in `signoff/pending`. Setup misses by 5.6 ps on one endpoint, hold by up to 5.3 ps at FF on
15 scan inputs, and signal slew on 6 pins. The timing ECO stage that would repair them is off by
default, because its reroute of the routed database did not converge within an hour in that run.

The final revision adds superseded-quote retirement under the define `IVE_SUPERSEDE`
(`designs/final.json`, `signoff/ive_final.toml`). Its bench, coverage and mutants pass, and run final-r1
placed it in the base's outline with the same pins, meeting timing at placement. Run final-r2 took it
through the clock tree and global route (setup +1.9 ps, hold +5.0 ps, no overflow). It is not routed in
detail or signed off yet.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. Run base-r6 is `make signoff` from a
clean checkout, finished at commit 7019f57 with the timing ECO stage off (runs/base-r6.rst). Run base-r4 is
the flow of commit 9b9eef7 with `ECO=0` (runs/base-r4-route.rst). Run base-r3 was routed with `ROUTE_END_ITERATION=0`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed | 1.111 ns at SS, setup slack >= 0 | +9.1 ps, TNS 0 (placement parasitics, ideal clocks) | base-r6, `make place` |
| Setup, routed | slack >= 0 in func and shift, SS | -5.6 ps in func (1 endpoint), +473 ps in shift (no ECO stage) | base-r6 sign-off |
| Hold, routed | slack >= 0 at SS, TT and FF | -2.2, -0.5 and -5.3 ps; 3, 1 and 15 endpoints (no ECO stage) | base-r6 sign-off |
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
| Final revision, function | supersede window as specified; base results on every quote not superseded | bench 11 runs pass (`+test=supersede`, `+revision=final`); coverage 99.6% and 99.3%; mutants 29 of 30 and 19 of 20 | `signoff run signoff/ive_final.toml --only design,bench,coverage,mutants` at commit b3da443 |
| Final revision, throughput | at most 4.0 cycles a quote | 3.202 (3.166 passes a quote) | final-r1, bench `+test=workload +revision=final` |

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

- Setup, hold and signal slew (see `signoff/pending`) wait for a timing ECO stage that converges. In
  run base-r6 the stage read setup -5.35 ps, hold -8.24 ps and 6 slew pins on the routed SPEF, and its
  repair added 52 buffers and resized 2 cells. Its reroute of the routed database did not finish. The
  router stopped twice with DRT-1231 on pins of nets that the ECO had not touched (a scan-enable net and a
  scan-chain net). The stage now unroutes such nets and routes again. Even with only the new and resized
  cells allowed to move, the router's incremental pass left about 1,400 violations over the whole die,
  and each later pass took 10 to 20 minutes at about 40 GB. It was stopped after an hour, and the stage
  is off by default (`ECO=1` turns it on). What those violations are has not been read yet, since the
  router writes its report only at the end. A small test design, routed and repaired the same way, kept
  its untouched nets and converged in a few minutes.
- Run base-r6's global route repaired hold to 5 ps and slew to 10% under the limit. After routing, hold
  read 10 to 13 ps worse, a few nets that met 0.288 ns there read up to 0.342 ns, and setup moved from
  +0.42 ps to -5.6 ps.
  Margins that cover those shifts before routing, on the register groups that the reports name
  (u_slots.u_file.result_all scan inputs, u_slots.result_select), are the other way to close without
  the ECO stage.
- Three SRAMs got a clock advance under 10 ps at FF in runs base-r4 and base-r6 (u_intake.u_log,
  u_loop.u_dens, u_loop.u_rcpg; the aim is 40 ps). In the final revision's clock tree (run final-r2) one
  SRAM, u_intake.u_ctx2, is clocked 18 ps after the flops' mean.
- Two mutants survive the bench, and the mutant check passes with them. In u_loop.u_normalize_v,
  `value == 0` cannot be reached by a valid token: a token's v is at least 2 on entry and stays at least 1
  on every pass. This was argued by hand and held in simulation over 47,321 head tokens; it has no formal
  proof. In u_ring_core, `state == DECODE` in the bubble request only delays a loop-table access by one
  clk cycle. The interface leaves that timing open, so a test for it would pin behaviour that is not
  specified.
- The final revision is globally routed (run final-r2) but not routed in detail or signed off. It adds about 1% of cell
  area, not the 8% that the plan assumed, so it fills the outline to 50.1%, not 54%. The pin check
  compares placed databases, not routed ones.
- In the final revision, the ring, forward, stress and workload runs send repeated quotes on one context
  and side, so most of their results are superseded and the bench checks only that each supersede was
  allowed. The limits, reset and table-write runs send such quotes on copies of a context (unused context
  numbers loaded with the same word), so every result there is compared with the base's word. A fault
  that mixes two contexts with equal words would not show in those runs. The bench checks exact supersede
  outcomes only for quotes alone in the loop and for the parked phase of `+test=supersede`, whose timing
  rests on two measured delays (a burst's first quote enters the loop 2 cycles ahead of the rest, and a
  ring access reaches the loop head 7 to 8 clk cycles after its frame's last byte).
- The M8 and M9 straps widen at finishing (`flow/finish.tcl`), not in the power-grid stage, so the
  route of run base-r4 stayed valid. The power-grid stage should build them at 4 um on the next full
  rebuild.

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
