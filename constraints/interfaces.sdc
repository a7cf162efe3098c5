# Interfaces

# Loads and drivers
set_load 5 [get_ports q_ready]
set_load 20 [get_ports {r_valid r_data[*]}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Measure port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Quote link, clk
set quote_inputs [get_ports {q_valid q_data[*]}]
set_input_delay {*}$core_edge -max 400 $quote_inputs
set_input_delay {*}$core_edge -min 0 $quote_inputs
set_output_delay {*}$core_edge -max 400 [get_ports q_ready]
set_output_delay {*}$core_edge -min 0 [get_ports q_ready]

# Result link, clk
set result_outputs [get_ports {r_valid r_data[*]}]
set_input_delay {*}$core_edge -max 560 [get_ports r_ready]
set_input_delay {*}$core_edge -min 0 [get_ports r_ready]
set_output_delay {*}$core_edge -max 560 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Scan chains 0 to 14 and scan_en, clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# Register ring, ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan chain 15, ring_clk
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Core reset, clk. Its level closes the quote and result links and the core's taking of ring accesses
# from the first edge after it falls, so the fall is timed like an input of clk. Its rise may come at any
# time, because every gate that the pin reaches is held closed by the synchronized reset then.
set core_reset_budget 50
set_input_delay {*}$core_edge -max $core_reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# Ring reset, ring_clk, which closes ring_out_valid and the node's post the same way
set ring_reset_budget 4000
set_input_delay {*}$ring_edge -max $ring_reset_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]

# Asynchronous inputs and the ring crossing
set crossing_bound 1111

# Bound each reset from its pin to its synchronizer, because a release is asynchronous to every clock. The
# bound counts from the pin's input delay.
set core_reset_synchronizer [get_pins {u_core_reset.first_stage*/D}]
set ring_reset_synchronizer [get_pins {u_ring_reset.first_stage*/D}]
set_max_delay [expr {$core_reset_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports rst_n] \
    -to $core_reset_synchronizer
set_max_delay [expr {$ring_reset_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] \
    -to $ring_reset_synchronizer

# Leave the synchronizers without a hold check, since they sample the pins at any time
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [concat $core_reset_synchronizer $ring_reset_synchronizer]

# Bound the ring handshake to one core period, because the request and its held data cross unrelated clocks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the acknowledge and the ring's held data the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Leave the crossing without hold checks, since the two clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Leave the return crossing without hold checks too
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
