name,figure,value
hmc_top,bench_acc_cycles_per_sample,26.02
hmc_top,bench_idle_end_ns,21292.7
hmc_top,bench_idle_start_ns,1299.3
hmc_top,bench_latency_max_cycles,8
hmc_top,bench_latency_min_cycles,8
hmc_top,bench_tx_cycles_per_sample,1
hmc_top,bench_workload_end_ns,118591
hmc_top,bench_workload_start_ns,38453.6
hmc_top,cell_area_um2,469413
hmc_top,core_area_um2,4.24183e+06
hmc_top,die_area_um2,4.28586e+06
hmc_top,excepted_endpoints,610
hmc_top,exceptions,14
hmc_top,hold_slack_ns,0.095988
hmc_top,latency_spread_cycles,0
hmc_top,max_delays_ns,16
hmc_top,period_ns,13.333
hmc_top,power_mw,71.113
hmc_top,setup_slack_ns,0.342784
hmc_top,synth_cells,40252
hmc_top,timed_endpoints,21874
hmc_top,wire_length_um,2.32263e+06
hmc_top_eco,bench_acc_cycles_per_sample,26.04
hmc_top_eco,bench_idle_end_ns,21292.7
hmc_top_eco,bench_idle_start_ns,1299.3
hmc_top_eco,bench_latency_max_cycles,8
hmc_top_eco,bench_latency_min_cycles,8
hmc_top_eco,bench_tx_cycles_per_sample,1
hmc_top_eco,bench_workload_end_ns,118591
hmc_top_eco,bench_workload_start_ns,38453.6
hmc_top_eco,cell_area_um2,484204
hmc_top_eco,core_area_um2,4.24183e+06
hmc_top_eco,die_area_um2,4.28586e+06
hmc_top_eco,excepted_endpoints,830
hmc_top_eco,exceptions,14
hmc_top_eco,hold_slack_ns,0.041317
hmc_top_eco,latency_spread_cycles,0
hmc_top_eco,max_delays_ns,16
hmc_top_eco,period_ns,13.333
hmc_top_eco,power_mw,71.9776
hmc_top_eco,setup_slack_ns,0.342226
hmc_top_eco,synth_cells,41327
hmc_top_eco,timed_endpoints,22731
hmc_top_eco,wire_length_um,2.41329e+06
