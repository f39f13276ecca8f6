name,figure,value
palmchat_bf,bench_apply_latency_ns,144.7
palmchat_bf,bench_peak_end_ns,1.01823e+07
palmchat_bf,bench_peak_start_ns,1.01414e+07
palmchat_bf,bench_solver_bin_cycles,178
palmchat_bf,bench_solver_frame_cycles,44183
palmchat_bf,cell_area_um2,1.62616e+06
palmchat_bf,core_area_um2,5.88829e+06
palmchat_bf,die_area_um2,1.00616e+07
palmchat_bf,excepted_endpoints,4294
palmchat_bf,exceptions,24
palmchat_bf,hold_slack_ns,0.099907
palmchat_bf,max_delays_ns,8.5
palmchat_bf,multicycles,3
palmchat_bf,period_ns,8.51
palmchat_bf,power_mw,155.133
palmchat_bf,setup_slack_ns,0.178138
palmchat_bf,synth_cells,139989
palmchat_bf,timed_endpoints,104199
palmchat_bf,wire_length_um,6.16305e+06
