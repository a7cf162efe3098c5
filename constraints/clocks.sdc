# Clocks

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, asynchronous to clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs further, since the kit gives them a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Raise their setup and hold times by the same 10%
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
