# LAIWU-IVE

LAIWU-IVE is the implied-volatility quote engine of an options market-data ASIC. It takes option quotes
and forward updates on a 96-bit valid/ready link, normalizes each quote by its forward and strike,
forms an initial guess, and runs Newton steps with bisection fallback until the volatility converges.
Results leave on a second 96-bit link, out of order, tagged with the quote's sequence number. Tables,
strike contexts and limits are loaded over an 8-bit register ring. The block is one flat ASAP7
partition clocked at 900 MHz at the slow corner, with 12 SRAMs, and the chip carries four copies.

<img src="runs/images/base-r2-place.png" width="360" alt="Placement of the base revision, run base-r2">

The base revision is in work and is **not signed off**. The final revision with superseded-quote
retirement is not built yet.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, placed | 1.111 ns, setup slack >= 0 | +10 ps, TNS 0 (placement parasitics, ideal clocks) | base-r2, commit 107c782 |
| Core clock, SS and FF, routed | setup and hold slack >= 0 | not run yet | |
| Throughput | at most 4.0 cycles a quote | 3.276 | bench `+test=workload`, commit 107c782 |
| Passes a quote | about three (at least 2.7) | 3.243 | bench `+test=workload`, commit 107c782 |
| Latency, one pass | at most 60 cycles | 52 | bench `+test=latency`, commit 107c782 |
| Latency, each further pass | at most 30 cycles | 24 | bench `+test=latency`, commit 107c782 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | pass; pass; 29 of 30 and 19 of 20 | `make ci` steps, commit 107c782 |
| Slots | 40 to 64 | 40 | base-r2 |
| Placed cells | about 48,000 (plan) | 92,693 | base-r2 |
| Utilization | 50% | 49.6% | base-r2, `make check-floorplan` |
| Aspect | 1.0 to 1.3 | 1.19 (236.09 x 198.45 um core) | base-r2 |
| Keep-out, pin sides, macro orientation | as specified | pass | base-r2, `make check-floorplan` |
| Scan | 16 chains | 16 stitched (15 of 1,504-1,505 flops, 1 of 455) | base-r2 |
| SLVT share | at most 25% | 0.1% at placement | base-r2 |
| Sigma accuracy | stated in the specification | 5.2e-4 worst relative, \|k\| up to v | `model/ive_accuracy.py --spread 1` |
| Hold at FF, routing, DRC, LVS, power, IR drop | as specified | not run yet | |

The placed cell count is twice the plan's estimate. The exact-width multipliers and the pipeline flops
that carry the loop's token account for most of it, and the planned size is corrected in the
specification, section Floorplan. The clock-tree, routing and finishing stages of the flow exist but have
not yet run on this RTL, so there is no routed database, GDS or full sign-off run yet.

## Using the repository

You need the installed tools `signoff` (the project's sign-off), `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout` and Python 3. The ASAP7 kit and its flow platform are read from `$FLOW_HOME`
(default `/opt/orfs/flow`); nothing of the kit is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: generated files against their generators, model accuracy, the bench, coverage and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/ive_base.toml --only lock,design,bench` |
| `make place REV=base THREADS=8` | synthesis, floorplan, power grid and placement, one database a stage under `build/base/` |
| `make final` | clock tree, routing and the GDS |
| `make signoff` | the whole flow and the full sign-off run of a revision |
| `make tables cases` | regenerate the tables and the bench's case files from the model |

Only SIGNOFF PASS from `signoff run` is signed off. Checks that are not met yet are listed in
`signoff/pending` with their figures.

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
