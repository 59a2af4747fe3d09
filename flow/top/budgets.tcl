source $env(STAGES)/clock_taps.tcl

# partition port budgets
# Each partition is signed off against inputs that arrive within 300 ps of its registers' clock and
# outputs that the top takes within 500 ps of the next edge (Specification, Release 3.0 timing plan).
# The views carry the partition's own, looser needs, so at the slow corner the view's input checks
# and clock-to-output arcs are replaced by the budgets, measured from the built tree. The budget check
# times without on-chip variation and the flow with it, so both values allow for the SDC's derates of
# 5% and its 30 ps setup uncertainty. For the outputs the allowance takes the top's path as the rest
# of the budget and its capture clock as the partition's tap, which the tap balance holds within 30 ps.
set input_budget 300.0
set output_budget 500.0
set late_derate 1.05
set derate_share [expr {$late_derate - 1.0}]
set setup_uncertainty 30.0
# The repair after the tree and at global route works to this setup margin, so the top's path takes
# at most the output budget less the uncertainty and the margin.
set repair_margin 20.0
set budget_period [get_property [get_clocks core_clk] period]

proc clock_pin_arrivals {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "budgets: no clock arrival at $pin"
    }
    list $early $late
}

foreach partition [get_cells -filter "ref_name == alpm_partition" *] {
    set name [get_full_name $partition]
    set clock_pin $name/core_clk
    lassign [clock_pin_arrivals $clock_pin] early late
    set tap [expr {($early + $late) / 2 + [partition_latency slow [rise_slew $clock_pin slow]]}]

    set setup [expr {$budget_period + $early - $setup_uncertainty - $late_derate * ($tap + $input_budget)}]
    set_assigned_check -setup -scene slow -from [get_pins $clock_pin] -to [get_pins "$name/lookup_* $name/update_*"] $setup

    set top_path [expr {$output_budget - $setup_uncertainty - $repair_margin}]
    set allowance [expr {$derate_share * ($tap + $top_path)}]
    set delay [expr {($tap + $budget_period - $output_budget - $allowance - $late) / $late_derate}]
    set_assigned_delay -cell -max -scene slow -from [get_pins $clock_pin] -to [get_pins "$name/match_* $name/readback_*"] $delay

    puts [format "budgets: %s tap %.1f ps, input setup %.1f ps, output arc %.1f ps" $name $tap $setup $delay]
}
