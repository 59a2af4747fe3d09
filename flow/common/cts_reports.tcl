# reports: tree and slack at each corner
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
foreach corner $corners {
    report_clock_skew -corner $corner >> $reports/cts_skew.txt
    report_clock_latency -corner $corner >> $reports/cts_latency.txt
    puts [format "cts: %s mean register clock arrival %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
report_worst_slack -max > $reports/cts_worst.txt
report_worst_slack -min >> $reports/cts_worst.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt
report_design_area > $reports/cts_area.txt

write_db $build/cts.odb
write_def $build/cts.def
