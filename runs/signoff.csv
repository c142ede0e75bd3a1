name,figure,value
lbc_port,bench_latency_cycles,11
lbc_port,bench_max_latency_cycles,11
lbc_port,bench_max_latency_cycles_port0,11
lbc_port,bench_max_latency_cycles_port1,11
lbc_port,bench_max_latency_cycles_port2,11
lbc_port,bench_max_latency_cycles_port3,11
lbc_port,bench_min_latency_cycles,11
lbc_port,bench_min_latency_cycles_port0,11
lbc_port,bench_min_latency_cycles_port1,11
lbc_port,bench_min_latency_cycles_port2,11
lbc_port,bench_min_latency_cycles_port3,11
lbc_port,bench_msgs_per_kcycle,500
lbc_port,bench_traffic_end_ns,3857
lbc_port,bench_traffic_start_ns,813
lbc_port,cell_area_um2,4036.52
lbc_port,core_area_um2,6818.02
lbc_port,die_area_um2,7310.35
lbc_port,excepted_endpoints,0
lbc_port,exceptions,4
lbc_port,hold_slack_ns,0.001238
lbc_port,period_ns,0.8889
lbc_port,power_mw,9.15385
lbc_port,setup_slack_ns,0.183552
lbc_port,synth_cells,20842
lbc_port,timed_endpoints,26712
lbc_port,wire_length_um,139551
lbc_top,bench_latency_cycles,11
lbc_top,bench_max_latency_cycles,11
lbc_top,bench_max_latency_cycles_port0,11
lbc_top,bench_max_latency_cycles_port1,11
lbc_top,bench_max_latency_cycles_port2,11
lbc_top,bench_max_latency_cycles_port3,11
lbc_top,bench_min_latency_cycles,11
lbc_top,bench_min_latency_cycles_port0,11
lbc_top,bench_min_latency_cycles_port1,11
lbc_top,bench_min_latency_cycles_port2,11
lbc_top,bench_min_latency_cycles_port3,11
lbc_top,bench_msgs_per_kcycle,500
lbc_top,bench_traffic_end_ns,3857
lbc_top,bench_traffic_start_ns,813
lbc_top,cell_area_um2,1980.62
lbc_top,core_area_um2,46102.4
lbc_top,die_area_um2,47037.8
lbc_top,excepted_endpoints,8
lbc_top,exceptions,7
lbc_top,hold_slack_ns,0.003136
lbc_top,latency_spread,0
lbc_top,max_delays_ns,0.8889
lbc_top,period_ns,0.8889
lbc_top,power_mw,149.986
lbc_top,setup_slack_ns,0.008293
lbc_top,synth_cells,10185
lbc_top,timed_endpoints,16587
lbc_top,wire_length_um,246871
