name,figure,value
palmchat_bf,bench_apply_latency_ns,144.7
palmchat_bf,bench_peak_end_ns,1.01823e+07
palmchat_bf,bench_peak_start_ns,1.01414e+07
palmchat_bf,bench_solver_bin_cycles,178
palmchat_bf,bench_solver_frame_cycles,44183
palmchat_bf,cell_area_um2,1.65883e+06
palmchat_bf,core_area_um2,5.88829e+06
palmchat_bf,die_area_um2,1.00616e+07
palmchat_bf,excepted_endpoints,4418
palmchat_bf,exceptions,25
palmchat_bf,hold_slack_ns,0.100144
palmchat_bf,max_delays_ns,15
palmchat_bf,multicycles,3
palmchat_bf,period_ns,8.51
palmchat_bf,power_mw,156.45
palmchat_bf,setup_slack_ns,0.306684
palmchat_bf,synth_cells,140862
palmchat_bf,timed_endpoints,105425
palmchat_bf,wire_length_um,6.08151e+06
