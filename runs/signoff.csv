name,figure,value
alpm_partition,cell_area_um2,1794.91
alpm_partition,core_area_um2,8351.42
alpm_partition,die_area_um2,9170.7
alpm_partition,excepted_endpoints,0
alpm_partition,exceptions,4
alpm_partition,hold_slack_ns,0.011717
alpm_partition,period_ns,1
alpm_partition,power_mw,37.6152
alpm_partition,setup_slack_ns,0.055425
alpm_partition,synth_cells,8710
alpm_partition,timed_endpoints,11572
alpm_partition,wire_length_um,79488
alpm_top,bench_latency_cycles,9
alpm_top,bench_lookup_rate_permille,1000
alpm_top,bench_split_count,18
alpm_top,bench_update_rate_permille,940
alpm_top,bench_workload_updates_end_ns,10933
alpm_top,bench_workload_updates_start_ns,9139
alpm_top,cell_area_um2,3950.89
alpm_top,core_area_um2,63437.2
alpm_top,die_area_um2,63437.2
alpm_top,excepted_endpoints,660
alpm_top,exceptions,14
alpm_top,hold_slack_ns,0.009419
alpm_top,max_delays_ns,1
alpm_top,period_ns,1
alpm_top,power_mw,189.941
alpm_top,setup_slack_ns,0.11997
alpm_top,synth_cells,17482
alpm_top,timed_endpoints,25288
alpm_top,wire_length_um,202815
alpm_top-stats,bench_latency_cycles,9
alpm_top-stats,bench_lookup_rate_permille,1000
alpm_top-stats,bench_split_count,18
alpm_top-stats,bench_update_rate_permille,940
alpm_top-stats,bench_workload_updates_end_ns,11043
alpm_top-stats,bench_workload_updates_start_ns,9139
alpm_top-stats,cell_area_um2,4076.31
alpm_top-stats,core_area_um2,63437.2
alpm_top-stats,die_area_um2,63437.2
alpm_top-stats,excepted_endpoints,660
alpm_top-stats,exceptions,14
alpm_top-stats,hold_slack_ns,0.006503
alpm_top-stats,max_delays_ns,1
alpm_top-stats,period_ns,1
alpm_top-stats,power_mw,190.108
alpm_top-stats,setup_slack_ns,0.082884
alpm_top-stats,synth_cells,18432
alpm_top-stats,timed_endpoints,26112
alpm_top-stats,wire_length_um,214733
