name,figure,value
ive_base,bench_cycles_per_quote,3.276
ive_base,bench_iterations_per_quote,3.243
ive_base,bench_latency_first_cycles,52
ive_base,bench_latency_step_cycles,24
ive_base,bench_stream_end_ns,49801.1
ive_base,bench_stream_start_ns,38621.1
ive_base,cell_area_um2,17635.6
ive_base,core_area_um2,46851.7
ive_base,die_area_um2,48747.5
ive_base,excepted_endpoints,1140
ive_base,exceptions,9
ive_base,hold_slack_ns,0.002119
ive_base,max_delays_ns,7.383
ive_base,period_ns,1.111
ive_base,power_mw,109.163
ive_base,setup_slack_ns,0.008151
ive_base,synth_cells,89880
ive_base,timed_endpoints,94928
ive_base,wire_length_um,758133
ive_final,bench_cycles_per_quote,3.202
ive_final,bench_iterations_per_quote,3.166
ive_final,bench_latency_first_cycles,52
ive_final,bench_latency_step_cycles,24
ive_final,bench_stream_end_ns,49550
ive_final,bench_stream_start_ns,38621.1
ive_final,cell_area_um2,17810.5
ive_final,core_area_um2,46851.7
ive_final,die_area_um2,48747.5
ive_final,excepted_endpoints,1140
ive_final,exceptions,9
ive_final,hold_slack_ns,0.001942
ive_final,max_delays_ns,7.383
ive_final,period_ns,1.111
ive_final,power_mw,109.629
ive_final,setup_slack_ns,0.022349
ive_final,synth_cells,91062
ive_final,timed_endpoints,95252
ive_final,wire_length_um,781253
