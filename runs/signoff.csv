name,figure,value
cfr,bench_latency_cycles,631
cfr,bench_peak_interval_cycles,64
cfr,bench_pool_size,4
cfr,bench_solver_latency_cycles,35
cfr,cell_area_um2,11704.5
cfr,core_area_um2,21973.1
cfr,die_area_um2,23290.7
cfr,excepted_endpoints,364
cfr,exceptions,14
cfr,hold_slack_ns,0.009576
cfr,latency_spread_cycles,0
cfr,max_delays_ns,9.01725
cfr,period_ns,1.01725
cfr,pool_interval_product,256
cfr,power_mw,33.9744
cfr,setup_slack_ns,0.031944
cfr,synth_cells,73412
cfr,timed_endpoints,41318
cfr,wire_length_um,461399
cfr_1228,bench_latency_cycles,631
cfr_1228,bench_peak_interval_cycles,64
cfr_1228,bench_pool_size,4
cfr_1228,bench_solver_latency_cycles,36
cfr_1228,cell_area_um2,12579.4
cfr_1228,core_area_um2,21973.1
cfr_1228,die_area_um2,23290.7
cfr_1228,excepted_endpoints,364
cfr_1228,exceptions,14
cfr_1228,hold_slack_ns,0.009167
cfr_1228,latency_spread_cycles,0
cfr_1228,max_delays_ns,8.8138
cfr_1228,period_ns,0.8138
cfr_1228,pool_interval_product,256
cfr_1228,power_mw,44.8586
cfr_1228,setup_slack_ns,0.006803
cfr_1228,synth_cells,76693
cfr_1228,timed_endpoints,41318
cfr_1228,wire_length_um,485616
cfr_eco1,bench_latency_cycles,631
cfr_eco1,bench_peak_interval_cycles,64
cfr_eco1,bench_pool_size,4
cfr_eco1,bench_solver_latency_cycles,35
cfr_eco1,cell_area_um2,12088.2
cfr_eco1,core_area_um2,21973.1
cfr_eco1,die_area_um2,23290.7
cfr_eco1,excepted_endpoints,364
cfr_eco1,exceptions,14
cfr_eco1,hold_slack_ns,0.006724
cfr_eco1,latency_spread_cycles,0
cfr_eco1,max_delays_ns,9.01725
cfr_eco1,period_ns,1.01725
cfr_eco1,pool_interval_product,256
cfr_eco1,power_mw,49.4685
cfr_eco1,setup_slack_ns,0.027324
cfr_eco1,synth_cells,74931
cfr_eco1,timed_endpoints,40352
cfr_eco1,wire_length_um,447611
cfr_pool8,bench_latency_cycles,631
cfr_pool8,bench_peak_interval_cycles,32
cfr_pool8,bench_pool_size,8
cfr_pool8,bench_solver_latency_cycles,35
cfr_pool8,cell_area_um2,12405.5
cfr_pool8,core_area_um2,23514.6
cfr_pool8,die_area_um2,24877
cfr_pool8,excepted_endpoints,364
cfr_pool8,exceptions,14
cfr_pool8,hold_slack_ns,0.009331
cfr_pool8,latency_spread_cycles,0
cfr_pool8,max_delays_ns,9.01725
cfr_pool8,period_ns,1.01725
cfr_pool8,pool_interval_product,256
cfr_pool8,power_mw,35.7059
cfr_pool8,setup_slack_ns,0.027924
cfr_pool8,synth_cells,78117
cfr_pool8,timed_endpoints,44646
cfr_pool8,wire_length_um,500933
