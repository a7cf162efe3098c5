name,figure,value
ive_base,bench_cycles_per_quote,3.276
ive_base,bench_iterations_per_quote,3.243
ive_base,bench_latency_first_cycles,52
ive_base,bench_latency_step_cycles,24
ive_base,bench_stream_end_ns,49801.1
ive_base,bench_stream_start_ns,38621.1
ive_base,cell_area_um2,17524.6
ive_base,core_area_um2,46851.7
ive_base,die_area_um2,48747.5
ive_base,excepted_endpoints,1140
ive_base,exceptions,8
ive_base,hold_slack_ns,0.001407
ive_base,max_delays_ns,1.111
ive_base,period_ns,1.111
ive_base,power_mw,109.17
ive_base,setup_slack_ns,0.010247
ive_base,synth_cells,90110
ive_base,timed_endpoints,94928
ive_base,wire_length_um,769203
