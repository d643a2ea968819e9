name,figure,value
cfr,bench_latency_cycles,631
cfr,bench_peak_interval_cycles,64
cfr,bench_pool_size,4
cfr,bench_solver_latency_cycles,35
cfr,cell_area_um2,12088.2
cfr,core_area_um2,21973.1
cfr,die_area_um2,23290.7
cfr,excepted_endpoints,364
cfr,exceptions,14
cfr,hold_slack_ns,0.006328
cfr,latency_spread_cycles,0
cfr,max_delays_ns,9.01725
cfr,period_ns,1.01725
cfr,pool_interval_product,256
cfr,power_mw,49.4662
cfr,setup_slack_ns,0.027333
cfr,synth_cells,74784
cfr,timed_endpoints,40352
cfr,wire_length_um,444819
