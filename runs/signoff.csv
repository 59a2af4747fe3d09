name,figure,value
alpm_partition,cell_area_um2,1852.46
alpm_partition,core_area_um2,8351.42
alpm_partition,die_area_um2,9170.7
alpm_partition,excepted_endpoints,0
alpm_partition,exceptions,4
alpm_partition,hold_slack_ns,0.01201
alpm_partition,period_ns,1
alpm_partition,power_mw,37.6201
alpm_partition,setup_slack_ns,0.209606
alpm_partition,synth_cells,8632
alpm_partition,timed_endpoints,11572
alpm_partition,wire_length_um,80374.1
alpm_partition_1200,cell_area_um2,1852.46
alpm_partition_1200,core_area_um2,8351.42
alpm_partition_1200,die_area_um2,9170.7
alpm_partition_1200,excepted_endpoints,0
alpm_partition_1200,exceptions,4
alpm_partition_1200,hold_slack_ns,0.01201
alpm_partition_1200,period_ns,0.833
alpm_partition_1200,power_mw,40.2276
alpm_partition_1200,setup_slack_ns,0.042606
alpm_partition_1200,synth_cells,8632
alpm_partition_1200,timed_endpoints,11572
alpm_partition_1200,wire_length_um,80374.1
alpm_partition_wide,cell_area_um2,1848.15
alpm_partition_wide,core_area_um2,8351.42
alpm_partition_wide,die_area_um2,9170.7
alpm_partition_wide,excepted_endpoints,0
alpm_partition_wide,exceptions,4
alpm_partition_wide,hold_slack_ns,0.012618
alpm_partition_wide,period_ns,0.833
alpm_partition_wide,power_mw,30.0163
alpm_partition_wide,setup_slack_ns,0.043919
alpm_partition_wide,synth_cells,8631
alpm_partition_wide,timed_endpoints,11512
alpm_partition_wide,wire_length_um,71816.8
alpm_top,bench_latency_cycles,9
alpm_top,bench_lookup_rate_permille,1000
alpm_top,bench_split_count,18
alpm_top,bench_update_rate_permille,946
alpm_top,bench_workload_updates_end_ns,8420
alpm_top,bench_workload_updates_start_ns,6860
alpm_top,cell_area_um2,4647.84
alpm_top,core_area_um2,63437.2
alpm_top,die_area_um2,63437.2
alpm_top,excepted_endpoints,660
alpm_top,exceptions,14
alpm_top,hold_slack_ns,0.008126
alpm_top,max_delays_ns,1
alpm_top,period_ns,1
alpm_top,power_mw,201.153
alpm_top,setup_slack_ns,0.157653
alpm_top,synth_cells,21802
alpm_top,timed_endpoints,26592
alpm_top,wire_length_um,258622
alpm_top-2_1,bench_latency_cycles,9
alpm_top-2_1,bench_lookup_rate_permille,1000
alpm_top-2_1,bench_split_count,18
alpm_top-2_1,bench_update_rate_permille,940
alpm_top-2_1,bench_workload_updates_end_ns,11043
alpm_top-2_1,bench_workload_updates_start_ns,9139
alpm_top-2_1,cell_area_um2,4082.72
alpm_top-2_1,core_area_um2,63437.2
alpm_top-2_1,die_area_um2,63437.2
alpm_top-2_1,excepted_endpoints,660
alpm_top-2_1,exceptions,14
alpm_top-2_1,hold_slack_ns,0.007904
alpm_top-2_1,max_delays_ns,1
alpm_top-2_1,period_ns,1
alpm_top-2_1,power_mw,190.162
alpm_top-2_1,setup_slack_ns,0.073822
alpm_top-2_1,synth_cells,17883
alpm_top-2_1,timed_endpoints,26100
alpm_top-2_1,wire_length_um,202696
alpm_top_1200,bench_latency_cycles,9
alpm_top_1200,bench_lookup_rate_permille,1000
alpm_top_1200,bench_split_count,18
alpm_top_1200,bench_update_rate_permille,946
alpm_top_1200,bench_workload_updates_end_ns,7037
alpm_top_1200,bench_workload_updates_start_ns,5732
alpm_top_1200,cell_area_um2,4647.84
alpm_top_1200,core_area_um2,63437.2
alpm_top_1200,die_area_um2,63437.2
alpm_top_1200,excepted_endpoints,660
alpm_top_1200,exceptions,14
alpm_top_1200,hold_slack_ns,0.008126
alpm_top_1200,max_delays_ns,1.833
alpm_top_1200,period_ns,0.833
alpm_top_1200,power_mw,204.274
alpm_top_1200,setup_slack_ns,0.041309
alpm_top_1200,synth_cells,21802
alpm_top_1200,timed_endpoints,26592
alpm_top_1200,wire_length_um,258622
alpm_top_wide,bench_latency_cycles,9
alpm_top_wide,bench_lookup_rate_permille,1000
alpm_top_wide,bench_split_count,18
alpm_top_wide,bench_update_rate_permille,946
alpm_top_wide,bench_workload_updates_end_ns,7037
alpm_top_wide,bench_workload_updates_start_ns,5732
alpm_top_wide,cell_area_um2,4647.84
alpm_top_wide,core_area_um2,63437.2
alpm_top_wide,die_area_um2,63437.2
alpm_top_wide,excepted_endpoints,660
alpm_top_wide,exceptions,14
alpm_top_wide,hold_slack_ns,0.008126
alpm_top_wide,max_delays_ns,1.833
alpm_top_wide,period_ns,0.833
alpm_top_wide,power_mw,163.424
alpm_top_wide,setup_slack_ns,0.041309
alpm_top_wide,synth_cells,21802
alpm_top_wide,timed_endpoints,26592
alpm_top_wide,wire_length_um,258622
