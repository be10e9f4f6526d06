name,figure,value
ccu_port,bench_cycles,3667
ccu_port,bench_drain_per_kcycle,1782
ccu_port,bench_forward_per_kcycle,4629
ccu_port,bench_park_per_kcycle,4189
ccu_port,bench_throttled_per_kcycle,62
ccu_port,bench_window_end_ns,1223
ccu_port,bench_window_start_ns,903
ccu_port,cell_area_um2,6513.48
ccu_port,core_area_um2,7986.92
ccu_port,die_area_um2,8197.46
ccu_port,excepted_endpoints,648
ccu_port,exceptions,16
ccu_port,hold_slack_ns,0.00524
ccu_port,max_delays_ns,0.7407
ccu_port,period_ns,0.7407
ccu_port,power_mw,16.59
ccu_port,setup_slack_ns,0.013314
ccu_port,synth_cells,32140
ccu_port,timed_endpoints,38058
ccu_port,wire_length_um,300766.79
