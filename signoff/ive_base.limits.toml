# LAIWU-IVE base revision: the specification's limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 3.5

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

# ring clock, asynchronous
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# quote link, adjacent decoder
[[timing.port]]
name = ["q_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
load_ff = 5

# result link, trigger block across a channel
[[timing.port]]
name = ["r_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
load_ff = 20

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

# scan access in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

# scan access in func
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
load_ff = 10

# drivers of every input, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# sustained throughput, one conversion every 4 cycles
[[goal]]
figure = "bench_cycles_per_quote"
max = 4.0

# measured at about three iterations per quote
[[goal]]
figure = "bench_iterations_per_quote"
min = 2.7

# latency without contention
[[goal]]
figure = "bench_latency_first_cycles"
max = 60

[[goal]]
figure = "bench_latency_step_cycles"
max = 30

# outline frozen with the base RTL for 50% utilization: die 240.408 x 202.770 um, one for both revisions
[[goal]]
figure = "die_area_um2"
min = 48700
max = 48750
