# LAIWU-IVE

LAIWU-IVE is the implied-volatility quote engine of an options market-data ASIC. It takes option quotes
and forward updates on a 96-bit valid/ready link, normalizes each quote by its forward and strike,
forms an initial guess, and runs Newton steps with bisection fallback until the volatility converges.
Results leave on a second 96-bit link, out of order, tagged with the quote's sequence number. Tables,
strike contexts and limits are loaded over an 8-bit register ring. The block is one flat ASAP7
partition clocked at 900 MHz at the slow corner, with 12 SRAMs, and the chip carries four copies.

<img src="runs/images/base-r15-route.png" width="360" alt="Routed base revision of run base-r15 (release 1.1, base revision): SRAMs in orange, flops in blue, spare clusters in green, decap in pale green, the keep-out in red and the monitor corridor in magenta"> <img src="runs/images/final-r12-route.png" width="360" alt="Routed final revision of run final-r12 (release 1.1, final revision), in the same colours">

Both revisions are **signed off** in release 1.0 (commit 98581d7, runs base-r10 and final-r6). Release 1.1
is a revision of both in the same outline and pins. It adds spare cells for metal-only changes, decap, and
an access corridor for the chip's monitor in the keep-out, and it changes the RTL of both revisions after
the freeze, so that each reset pin closes its ports from the first edge after it falls (the interface,
section Resets). Release 1.0 does not have that change: its ports take up to three quotes, send up to
three result words and pass ring bytes after a reset pin falls.

Release 1.1 is commit c6bdf15, whose flow, RTL, constraints and sign-off configuration are those of commit
d364489. Runs base-r16 and final-r12 built both revisions from a fresh clone of d364489
(runs/base-r16.rst): SIGNOFF PASS ive_base and SIGNOFF PASS ive_final, 28 checks each, and
`signoff run --release` on the same databases at c6bdf15, SIGNOFF PASS with 29 checks each. The project's
own checks and their self-tests pass on both revisions. The two revisions' pins are equal on their routed
databases and abstracts, and their routed netlists' results agree on every quote that the final revision
does not supersede (section Release 1.1).

The RTL was frozen at commit 107c782 and changed once since, in both revisions, for the reset pins (commit
cebd43d). The outline is fixed (236.088 x 198.450 um core). The final revision adds superseded-quote
retirement under the define `IVE_SUPERSEDE` (`designs/final.json`, `signoff/ive_final.toml`) in the same
outline and pins.

## Targets and results

Each figure names its run. The figures are those of release 1.1, from runs base-r16 and final-r12 (runs/base-r16.rst):
the targets of `make signoff` on a fresh clone of commit d364489, run in turn by one script. Run base-r16
repeated run base-r15's figures (runs/base-r15.rst).

| Target | Specification | Base revision | Final revision | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | base-r16, final-r12 |
| Setup, routed | slack >= 0 in func and shift, SS | +8.2 ps | +22.3 ps | base-r16, final-r12 |
| Hold, routed | slack >= 0 at SS, TT and FF | +2.1 ps (FF) | +1.9 ps (FF) | base-r16, final-r12 |
| Signal slew | at most 0.32 ns | pass, worst 0.301 ns | pass, worst 0.318 ns | base-r16, final-r12 |
| Clock-pin slew at TT | at most 60 ps | 31.7 ps | 29.0 ps | base-r16, final-r12 |
| Port skew at the port registers | at most 5% of the period (55.6 ps) | 20.9 ps (worst corner) | 26.9 ps (SS) | base-r16, final-r12 |
| Detailed route, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | same | base-r16, final-r12 |
| Reset pins | no transfer at an edge with a reset pin low | every bench run and the four-state check judge each such edge; `+test=reset_edge` passes | same | base-r16, final-r12 |
| Pins | the final revision's equal the base's | | 253 pins equal on the routed DEFs and abstracts | base-r16, final-r12, `make check-pins-routed` |
| Throughput | at most 4.0 cycles a quote | 3.276 | 3.202, 156 of 3,072 quotes superseded | base-r16, final-r12, bench `+test=workload` |
| Passes a quote | about three (at least 2.7) | 3.243 | 3.166 | base-r16, final-r12 |
| Latency, one pass and each further pass | at most 60 and 30 cycles | 52 and 24 | 52 and 24 | base-r16, final-r12, bench `+test=latency` |
| Power and energy, workload at TT | | 109.16 mW, 397 pJ a quote | 109.63 mW, 390 pJ a quote | base-r16, final-r12 |
| Static drop | at most 3% per rail | 1.43% (VDD), 1.28% (VSS) | 1.26%, 1.29% | base-r16, final-r12 |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass; 99.59% and 99.52%; 29 of 30 and 19 of 20 | pass; 99.59% and 99.53%; 29 of 30 and 20 of 20 | base-r16, final-r12 |
| Netlists | bench on both netlists, equivalence, RTL match, structure, crossings | pass | pass | base-r16, final-r12 |
| Equal results | the final's results equal the base's on every quote not superseded | | routed netlists: 13,246 of 14,561 results equal, 1,315 superseded within the window, 0 mismatches (the RTL gives the same counts) | base-r16, final-r12, `make compare-netlists` |
| Cells | about 48,000 placed (plan) | 89,880 synthesized, 99,167 routed | 91,062 synthesized, 100,318 routed | base-r16, final-r12 |
| Utilization | 50% at placement (final about 54%) | 49.9% (16,521 um2 of cells over 33,105 um2 of rows) | 50.5% (16,717 um2) | base-r16, final-r12, floorplan check |
| Aspect, keep-out, pin sides, macro orientation | as specified | pass, placed and routed | pass, placed and routed | base-r16, final-r12, floorplan check |
| Scan | 16 chains, each shifts | all 16 shift in the routed netlist | all 16 shift | base-r16, final-r12, `scripts/scan_shift.py` |
| Reset from an unknown state | no control output unknown, no transfer with a reset pin low | none in 6 runs | none in 6 runs | base-r16, final-r12, `scripts/xcheck.py` |
| Liberty views against the layout | within 2 ps or 1% | 6 of 6 views | 6 of 6 views | base-r16, final-r12, `scripts/check_liberty.py` |
| SLVT share | at most 25% | 0.4% of routed cells | 0.4% | base-r16, final-r12 |
| Global route | no overflow | 0 overflow, 26.28% of resources | 0 overflow, 27.04% | base-r16, final-r12 |
| Slots | 40 to 64 | 40 | 40 | base-r4 |
| Sigma accuracy | stated in the specification | 1.6e-3 worst relative over the domain (1.571e-3 the largest seen in 9 million quotes; 5.25e-4 in the 2,000-quote sample), on converged quotes | same model | `model/ive_accuracy.py` (specification, section Accuracy) |

The placed cell count is twice the plan's estimate. The exact-width multipliers and the pipeline flops
that carry the loop's token account for most of it, and the planned size is corrected in the
specification, section Floorplan. The SRAMs' timing views are typical only, so paths through them, the
power and the static drop are estimates.

## Using the repository

You need the installed tools `signoff` (the project's sign-off), `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout`, Python 3, `flock` (util-linux) and GNU `time` (at `/usr/bin/time`, for each stage's
peak memory), and `ngspice` for `make estimates`. The ASAP7 kit and its flow platform are read from
`$FLOW_HOME` (default `/opt/orfs/flow`) and `$PDK_ROOT`; nothing of the kit is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: generated files against their generators, model accuracy, the bench of both revisions, coverage and mutants through `signoff`, the comparison of the two revisions' results, the flow of both revisions through placement with `signoff --early`, the pin comparison, the floorplan check and its self-test |
| `make bench` | `signoff run signoff/ive_base.toml --only lock,design,bench` |
| `make place REV=base THREADS=8` | synthesis, floorplan, power grid and placement, one database a stage under `build/base/` |
| `make cts`, `make global-route`, `make route`, `make eco` | clock tree, global route with repair, detailed route, and the timing ECO stage on the routed database, which checks any router markers it leaves against the written database (`ECO=0` passes the routed database through) |
| `make final` | everything up to the filled database, the GDS and the layout picture |
| `make route ROUTE_END_ITERATION=0` | stops the detailed router after its first iteration (a dirty route, as in run base-r3) |
| `make signoff` | both revisions through global route side by side, then each revision's detailed route and ECO stage in turn, then for both side by side the finishing stage, the full sign-off run, the hand-off views, the own checks and their self-tests and the SRAM clock and scan-enable reports (once both ECO stages have passed, each revision's sign-off run, Liberty check and floorplan self-test take a lock of their own, `HEAVY_LOCK`, in place of the router's); then the pin comparison on the routed databases and abstracts and the comparison of the routed netlists' results. Every stage prints its time and the peak memory of its largest process. `ROUTE_THREADS` (default 12, the count of every recorded route) is an input of the route and ECO stages |
| `make signoff-revision REV=final` | the same for one revision |
| `make handoff` | the hand-off views of the finished revision in `build/REV/handoff/`: GDS, LEF, Liberty for each mode at SS, FF and TT, netlists, SPEF for each corner, SDC and the sign-off report (the integration notes, section Hand-off) |
| `make own-checks` | scan shift simulation, four-state reset simulation, floorplan and layout checks, the Liberty views against the layout |
| `make self-tests` | each own check run on broken inputs, where it must fail |
| `make compare-revisions`, `make compare-netlists` | every bench test on both revisions' RTL, or on their routed netlists, each result compared with the base's |
| `make tables cases` | regenerate the tables and the bench's case files from the model |
| `make place REV=final`, `make bench-final` | the final revision (define `IVE_SUPERSEDE`, `designs/final.json`) through placement; its bench |
| `make report-sram-clocks` | each SRAM's clock advance over the flops and its worst input hold on the finished database, with the SPEF for each corner |
| `make report-scan-enable` | scan_en's latest arrival at SS and earliest at FF at every scan flop and clock-gate enable, against the clock there |
| `make check-abstract` | the abstract's openings for the monitor (keep-out on M1 to M4, corridor on M5) and its supply ports |
| `make estimates` | regenerate doc/cell_estimates.rst: the decap cells' capacitance and leakage in ngspice and the spare flops' clock power |
| `make handoff-figures RUNS="base-rN final-rM"` | regenerate doc/handoff_figures.rst, the integration notes' figures, from the finished build of both revisions |
| `SPARE_KIND=nand2 SPARE_AT="120 80" openroad -no_init -exit scripts/find_spares.tcl` | the spare cells of a kind nearest a point on the finished database, with their pins and nets, for a metal-only change |
| `make check-pins`, `make check-pins-routed` | the two revisions' pins compared on their placed databases, or on their routed databases and LEF abstracts, then the check failing on a moved pin |

Only SIGNOFF PASS from `signoff run` is signed off. Checks that are not met yet are listed in
`signoff/pending` with their figures.

The project's own checks cover what `signoff` does not:

| Check | Script | What it judges |
|---|---|---|
| Scan shift | `scripts/scan_shift.py` | a pattern shifted through each of the 16 chains of the routed netlist in Icarus, with the inversion at each flop and each chain's length and order |
| Four-state reset | `scripts/xcheck.py` | no control output unknown after reset, from an unknown state with traffic in flight, on the RTL and the routed netlist (design review R6) |
| Floorplan and layout | `scripts/check_floorplan.tcl` | utilization (placed), aspect, keep-out and the monitor corridor, pin sides, macro orientation, routing and supply layers, chains, SLVT share, spare cells (mix, ties, supplies, clock, reach) |
| Abstract | `scripts/check_abstract.py` | the LEF abstract opens exactly the keep-out on M1 to M4 and the corridor on M5, covers the rest of the die on M1 to M9, and gives the monitor's supply ports |
| Pin identity | `scripts/check_pins.py` | the two revisions' pins equal in name, net, direction, use, layer, shape and place, on DEF or LEF |
| Revision comparison | `scripts/compare_revisions.py` | every bench test on the base and final RTL or netlists; each result equal to the base's word or a superseded result that the bench's window check accepts |
| Liberty views | `scripts/check_liberty.py` | each view's clock-to-output arcs and setup and hold checks against OpenSTA on the routed netlist and its SPEF at the same corner, within 2 ps or 1% |

Timing is flat: the block is one level with no hardened sub-blocks, so `signoff`'s own timing of the
whole layout is the block's timing, and no flat timing across a hierarchy applies.

## Releases

Releases are named by the commit that holds them. A release's commit builds it again with `make signoff`
from a fresh clone.

| Release | Commit | Runs | Verdicts |
|---|---|---|---|
| 1.0 | 98581d7 | base-r10, final-r6 (runs/base-r10.rst) | SIGNOFF PASS ive_base and ive_final, 27 checks each; `--release` 28 each |
| 1.1 | c6bdf15 | base-r11, final-r7, base-r12, final-r8 (runs/base-r11.rst); base-r13, final-r9 (runs/base-r13.rst); base-r14, final-r10 (runs/base-r14.rst); base-r15, final-r11 (runs/base-r15.rst); base-r16, final-r12 (runs/base-r16.rst) | base-r16 and final-r12 (built at commit d364489): SIGNOFF PASS ive_base and ive_final, 28 passed each; `--release` at c6bdf15, 29 passed each; own checks and self-tests of both revisions pass; pins equal on the routed databases and abstracts; routed netlists' results compared (COMPARE PASS, 0 mismatches) |

## Release 1.0

Release 1.0 is commit 98581d7. Its flow, RTL, constraints and sign-off configuration are those of commit
c1bde56, at which runs base-r10 and final-r6 were made; the later commits change the Makefile's sign-off
target (it waits for the router's lock), the documents and the run records.

Signed off, each by SIGNOFF PASS with 27 checks passed and nothing pending (`signoff/pending` is empty):

- the base revision, run base-r10: setup +13.6 ps at SS, hold +2.2 ps at FF, clock slew 31.2 ps at TT,
  port skew 33.7 ps at the worst corner, static drop 1.33%, 109.18 mW on the workload at TT;
- the final revision, run final-r6: setup +24.1 ps, hold +2.2 ps, clock slew 38.0 ps, port skew 43.0 ps,
  drop 1.32%, 109.82 mW, with 156 of the workload's 3,072 quotes superseded.

Both revisions also passed `signoff run --release` on the same databases, in the same clone: SIGNOFF
PASS ive_base, 28 passed, and SIGNOFF PASS ive_final, 28 passed (runs/base-r10.rst, section Release runs).
Also passed there: the own checks and their self-tests on both revisions, the pin comparison on the
routed databases and abstracts, and the routed netlists' results compared by sequence number (13,210 of
14,525 equal, 1,315 superseded within the window, no mismatch).

Runs base-r10 and final-r6 were finished by hand after an out-of-memory stop. The release's own commit was
built again afterwards: `make signoff THREADS=7 ROUTE_THREADS=12` from a fresh clone of 98581d7 ran in one
call from 07:57 to 13:47 UTC on 2026-12-25 and exited 0, with no step by hand. It gave SIGNOFF PASS
ive_base and ive_final (29 checks passed each, the lock and record checks applying there), the own checks
and self-tests of both revisions, 253 pins equal on the routed DEFs and abstracts, and COMPARE PASS on the
routed netlists, and every sign-off figure above came out the same. The router's lock held the route and
ECO peaks apart (base route 42.6 GB, final route 45.2 GB, final ECO stage 45.0 GB, of 47 GB) with about
2 GB to spare. Its finishing stage printed a worst hold slack of -41.93 ps (base) and -49.87 ps (final),
where sign-off read +2.2 ps: that report timed without wire parasitics, because the extraction in its
session never reached the timer, and it was no miss (section Release 1.1).

Open at release 1.0: the SRAMs' timing views are typical only, so paths through them, the power and the
drop are estimates; the hold margins are small (+2.2 ps at FF on both revisions, beyond the 8 ps hold
uncertainty); the Liberty views carry no on-chip variation derates; the abstract obstructs the keep-out
on every layer, so the chip must cut it out by hand.

## Release 1.1

Release 1.1 keeps the outline and the pins, changes the RTL of both revisions once for the reset pins, and
changes the layout and the hand-off:

- Reset pins (the interface, section Resets): each pin closes its ports from the first edge after it
  falls. rst_n gates q_ready, r_valid and the core's taking of a ring access, and ring_rst_n gates
  ring_out_valid and the node's post, with their falls timed to their clocks (50 ps and 4 ns). The bench
  and the four-state check judge every edge at which a pin is low, and `+test=reset_edge` drops each pin
  just after an edge with transfers waiting.

- Spare cells (the specification, section Spare cells): 68 clusters of gates and two scan flops each,
  1,292 cells and 157 um2 on the base revision, with every row site within 40 um of a spare of each kind
  (35.5 um worst, run base-r11). Spare flops are on the clock tree and on no chain.
  `scripts/find_spares.tcl` lists the spares of a kind nearest a point.
- Decap (section Decap): the middle half of each gap between cells, 15,976 cells and 3,192 um2 on the
  base revision at global route, about 50 pF at TT. The kit has no Liberty view of DECAP cells, so
  sign-off's power and drop figures leave them out; their capacitance and leakage are estimates in the
  cell estimates document. The ECO stage removes decap beside its own changes (29 cells in run base-r11).
- The monitor corridor (section Monitor corridor): M5 held free from the keep-out to the south edge, and
  an abstract that opens exactly the keep-out on M1 to M4 and the corridor on M5, with the M5 straps over
  the keep-out as supply ports. `scripts/check_abstract.py` checks the abstract.
- The finishing stage's last report now times each mode at each corner with its own SDC, on an
  extraction in a session of its own. On release 1.0's databases its functional figures equal sign-off's;
  in shift mode it lists the registers that the kit's Liberty leaves without a rising edge behind clock
  gates with SE high, which sign-off times.
- `make report-scan-enable` gives scan_en's latest arrival at SS and earliest at FF at every scan flop and
  clock-gate enable, and the integration notes give the tester's requirement that rests on it.
- `make signoff` runs both revisions side by side to global route, then routes and repairs each in turn,
  then finishes and checks both side by side, each revision's heavy steps under a lock of its own once
  no route is left, and prints each stage's peak memory. The four-state check and the floorplan
  check's self-test work in each revision's own build folder, so that the two revisions' checks can run
  together. `ROUTE_THREADS` defaults to 12, the count of every recorded route.

Run base-r11 took the base revision through sign-off on this flow before the spares' supply fix
(runs/base-r11.rst). Sign-off passed 27 checks, DRC, LVS, timing and routing among them, with setup +23.5
ps, hold +2.1 ps, clock slew 31.1 ps, port skew 30.8 ps and 109.45 mW (base-r10: +13.6 ps, +2.2 ps, 31.2
ps, 33.7 ps, 109.18 mW), and failed on grid and ir, because global_connect had passed over the 1,156
dont_touch spare gates and tie cells. The route took 6,283 s with a router peak of 44,116 MB (base-r10:
5,411 s, 43,268 MB). The final revision reached global route only (run final-r7), where its hold repair
stopped at -63.66 ps: the global router's overflow passes had moved a clock-tree net onto a 312 um detour
on M4 and M5, with 649 ps of slew at its leaf buffers. The global-route stage now weighs wire resistance
and stops on any clock pin over 320 ps; with that and the spares' supply fix, both revisions ended global
route with hold +5.08 ps (base-r12) and +5.04 ps (final-r8), setup +0.52 and +0.72 ps, no overflow and a
worst clock-pin slew of 142.5 and 137.5 ps at SS.

Run base-r13 is the first one-call `make signoff THREADS=7 SIGNOFF_ARGS=--record` from a fresh clone of
commit 7793f19 (runs/base-r13.rst). Both revisions repeated runs base-r12 and final-r8 exactly through
global route, in 40 minutes side by side. The base revision's detailed route then took 58, 77 and 53
minutes for its first three iterations (27,999, 3,137 and 1,879 violations), with a router peak of 43,709
MB, and its fourth iteration was at 70% with 793 violations when a watch script stopped the call by
mistake: its pattern `^exit` matched the line `exit $status` that make echoes from the recipe. No
database of the route was written. Each iteration took 1.7 to 2.1 times as long as in run base-r4, so at
this pace the call needs about 9 hours. The same database routed on guides made without
`-resistance_aware` ran its first iteration about 14% faster, which explains only a small part of the
gap. The global-route stage of that run, repeated alone on the same machine, took 265 s where run
base-r12 took 129 s on the same inputs with the same result: this machine's processor takes about twice as
long for the same work, which accounts for the gap.

Run base-r14 (runs/base-r14.rst) routed the base revision on this machine with the global router holding
back more of M2 and M3 (adjustments 0.65 and 0.45, in place of 0.5 and 0.35), where the router's first
iteration had left three quarters of its violations. The route came out clean after seven iterations in
10,822 s at 12 threads, its first three iterations 20 to 29% faster than in run base-r13, with a router
peak of 44,888 MB. Its ECO stage changed 21 cells and removed one decap cell, and the finishing stage's
last report read the ECO stage's figures. The sign-off run gave SIGNOFF PASS ive_base with 28 checks
passed (the lock among them): setup +3.7 ps at SS, hold +2.2 ps at FF, clock slew 26.1 ps at TT, port skew
27.6 ps, static drop 1.15% on VDD and 1.24% on VSS, 109.32 mW, 99,217 placed cells. The spare gates'
supplies, which failed grid and ir in run base-r11, are joined. The final revision went to global route on
this flow (run final-r10: setup +0.32 ps, hold +5.03 ps, no overflow).

Runs base-r15 and final-r11 (runs/base-r15.rst) build both revisions again on the RTL with the reset fix,
from a fresh clone, on a machine that routed about 1.65 times as fast as that of run base-r14. With a
100 ps budget for rst_n's fall, the path from rst_n on the south edge to r_valid on the east edge missed by
26.6 ps after the tree stage's repair in the final revision, since most of it is wire across the block;
the budget is 50 ps. The base revision then routed clean in 6,557 s (router peak 44,869 MB), its ECO stage
changed 16 cells and removed 3 decap cells, and sign-off gave SIGNOFF PASS ive_base with 28 checks passed:
setup +8.2 ps at SS, hold +2.1 ps at FF, clock slew 31.7 ps at TT, port skew 20.9 ps, static drop 1.43% on
VDD and 1.28% on VSS, 109.16 mW, 99,167 placed cells. The own checks and their self-tests passed on it: scan shift through all 16 chains, the four-state check on the RTL and the routed netlist (6 runs), the floorplan check placed and routed, the Liberty check (6 of 6 views) and the abstract check. The Liberty check and its self-test passed only after two fixes of the script, which the reset arcs had exposed (runs/base-r15.rst, section Own checks). The final revision ended global route
with setup +0.02 ps and hold +5.03 ps and no overflow; that build was lost with its session before the
final revision's detailed route had ended.

Runs base-r16 and final-r12 (runs/base-r16.rst) are release 1.1: the targets of `make signoff` on a fresh
clone of commit d364489, whose flow inputs are those of runs base-r15 and final-r11, run in turn from one
script with the final revision first. Every figure through global route, the base revision's route
(clean after seven iterations with the same violation counts, in 6,805 s) and its ECO stage (setup
+8.15 ps, hold +2.12 ps) repeated run base-r15. The final revision routed clean after nine iterations in 8,149 s at 12 threads (router peak
46,646 MB), and its ECO stage resized or added 15 cells. Sign-off gave SIGNOFF PASS ive_final with 28
checks passed: setup +22.3 ps at SS, hold +1.9 ps at FF, clock slew 29.0 ps at TT, port skew 26.9 ps,
static drop 1.26% on VDD and 1.29% on VSS, 109.63 mW, 100,318 placed cells; and SIGNOFF PASS ive_base with
28 checks passed, every figure equal to run base-r15's (setup +8.2 ps, hold +2.1 ps, 109.16 mW). On the final revision the own checks and their self-tests passed:
scan shift through all 16 chains, the four-state check on the RTL and the routed netlist (6 runs), the
floorplan check placed (utilization 50.5%) and routed, the Liberty check (6 of 6 views) and the abstract
check. The routed DEFs and abstracts of the two revisions give the same 253 pins, and
`make compare-netlists` ran every bench test on both routed netlists: 13,246 of 14,561 results equal,
1,315 superseded within the window, no mismatch (COMPARE PASS). The base revision's own checks and their self-tests passed on this
build too (scan shift, four-state check, floorplan check placed and routed, Liberty check, abstract check).

Release 1.1 is commit c6bdf15. Its flow, RTL, constraints and sign-off configuration are those of commit
d364489, at which runs base-r16 and final-r12 were made; the later commits add the run records, let the
hand-off figures generator print each revision's port-register count, and correct the specification
(sections Tables and Retire arithmetic) and the interface (section Table words). `signoff run --release`
on the databases of runs base-r16 and final-r12 gave SIGNOFF PASS ive_base and SIGNOFF PASS ive_final
with 29 checks passed each at c6bdf15, every figure equal to the sign-off runs'. At d364489 the final
revision's release run failed only on the record check, since that commit's records still held release
1.0's final-revision figures (runs/base-r16.rst, section Release runs).

## Open points

- rst_n must fall within 50 ps of a rising edge of clk, counted from the mean clock arrival at the port
  registers, for q_ready and r_valid to close at the next edge; a later fall closes them an edge later.
  The budget is set by the path from rst_n on the south edge to r_valid on the east edge, which the fixed
  pins make about 450 ps long, so the chip has little room for wire ahead of the pin.
- The reset pins' gates are listed to sign-off's crossing check as their own crossings, taken on their
  written reason and not verified structurally. A flop that samples a fall while it changes is cleared by
  the synchronized reset two edges later; nothing checks that beyond the bench and the four-state check.
- The Liberty views hold combinational arcs from rst_n to q_ready and r_valid and from ring_rst_n to
  ring_out_valid, and setup and hold arcs for rst_n. `scripts/check_liberty.py` cuts the reset pins' paths
  to measure the clock arcs and does not judge those arcs against the layout.
- Some bench programs drop a reset exactly on a clk edge (`+test=reset_core`, step 0, delay 0). They pass
  because the simulator orders the testbench's write before the design's sampling there, which the runs
  rely on.
- In the accuracy run's densest region (T 0.05 to 0.08, σ 0.08 to 0.1, \|k\| near its bound), 5 to 9 quotes
  in a million end at the pass limit of 12 instead of converging; their σ is not compared.

- The resistance-aware global route moves clock wire from M5 to M6 and M7 and takes about twice as long
  (129 to 208 s alone, 312 and 476 s with both revisions side by side). Its effect on the clock skew and
  the port registers' offsets after routing is not known yet.
- `make signoff` in its present order has run end to end only in release 1.0's form. Release 1.1 (runs
  base-r16 and final-r12) ran its targets in turn from one script, with the final revision's route first,
  and runs base-r15 and final-r11 ran them in turn with the base revision first. The router needs 43 to
  46.6 GB of the machine's 47 GiB (final-r12: 46,646 MB), so nothing over about 1 GB may run beside its
  first iterations. The split lock for the two sign-off runs after both ECO stages has not run.
- The global route holds back 0.65 of M2 and 0.45 of M3 since run base-r14. With it the final revision's
  route took 8,149 s (final-r12) and the base's 6,805 s (base-r16) on the same machine; the final
  revision's route was not run on the earlier guides on this machine, so its effect there is not measured.
- Sign-off's grid check found the spare gates' missing supplies in run base-r11, and the floorplan check's
  spares item does now too; the placement stage's own `check_power_grid` passed them, since it does not
  look at instance pins.
- The floorplan check's spares item fails on a spare that a metal-only change has used (its tie, output
  or QN no longer spare); a later change must list the spares that it takes.
- The M5 corridor holds 45 tracks. M6 stays obstructed over it, since the block's M6 straps and wires
  cross it, so the monitor's signals stay on M5 down to the block's edge. The abstract's check reads the
  LEF only; the routed database's wires in the corridor are held out by the routing blockage, and no own
  check reads them there yet.
- `scripts/check_pins.py` reads a LEF pin's shapes only from one PORT block; a pin with two fails the check
  loudly. The abstract therefore adds the monitor's supply ports to the existing PORT of VDD and VSS.
- `ROUTE_THREADS` is an input of the route and ECO stages and now defaults to 12. A make call on a routed
  build with another value starts the detailed route again.
- The port-register step of the tree stage works on the placement estimate, which misjudges the routed
  figure in both directions. In base-r10 it left 12 port registers over its 25 ps aim (worst 48.7 ps at
  the tree, alloc_sequence[15]), which read 33.4 ps routed; on the final revision it read 27.3 ps at the
  tree after its moves and 43.0 ps routed. Before its moves the stage read 47.7 ps on the final revision,
  where final-r4, with neither splits nor moves, read 62.7 ps routed.
- The ECO stage can end with router markers that its checks show are not in the written database: in run
  base-r8, 27 markers, and the router's checker found nothing in their boxes that the routed database did
  not already have. Why the router keeps such markers after an ECO was not found. The check looks only
  in boxes 2 um around the markers, and any finding there that the routed database does not have stops
  the stage. In runs base-r10 and final-r6 the router ended both ECO stages with no marker.
- Hold passes by 2.1 ps at FF on the base revision and 1.9 ps on the final revision of release 1.1
  (base-r16, final-r12), and by 2.2 ps on both of release 1.0 (base-r10, final-r6), beyond the 8 ps hold
  uncertainty. In run base-r8 the SRAM advances moved by -12 to +10 ps from
  the tree to the routed database (runs/base-r8.rst, `make report-sram-clocks`), and u_intake.u_fwd's fell
  from 32.1 to 20.0 ps at FF; the final revision's worst hold endpoint in final-r6 is that SRAM's input
  wd_in[32]. `make report-sram-clocks` was not run on base-r10, final-r6 or base-r11; `make signoff` now
  runs it on each revision.
- The finishing stage's shift-mode figures leave out the registers behind clock gates whose SE is held
  high: the kit's Liberty passes no rising edge through such a gate in OpenSTA, while sign-off times them.
  The stage prints their count.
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
- The final revision adds about 1% of cell area, not the 8% that the plan assumed, so it fills the outline
  to 50.1%, not 54%.
- `make compare-revisions` compares every result of the two revisions by sequence number. Two sets of
  repeated quotes stay on one context and side, and are only checked against the supersede window: the
  workload's (156 of 3,072 superseded) and the forward run's context-write phase. The stress run also
  repeats one quote in eight on purpose.
- The Liberty views carry no on-chip variation derates, as `write_timing_model` leaves the SDC's derates
  out; `scripts/check_liberty.py` therefore judges them against timing without derates.
- The four-state reset check (`scripts/xcheck.py`) never sets the define `IVE_SUPERSEDE`, so its RTL runs
  simulate the base revision's RTL for both revisions. On the final revision, only its runs on the routed
  netlist check the final revision's own logic.
- The decap's capacitance and leakage, and the spare flops' clock power, are estimates from the kit's
  netlists, models and Liberty (doc/cell_estimates.rst); ngspice with these models reads 67% to 77% of the
  Liberty's leakage on an inverter.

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
