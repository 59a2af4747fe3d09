# worst slack of a level's netlist and parasitics under one SDC at one corner, overall and at the ports
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(LEVEL)
read_spef $env(SPEF)

# The working constraints take the port budgets from the sign-off command's SDC procedures, once
# the tree is built.
set ::clock_tree_built 1
read_sdc $env(SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $env(SPEF)

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return none
    }
    format %.4f [expr {[get_property [lindex $paths 0] slack] / 1000.0}]
}
set figures [list setup [worst max] hold [worst min] \
    input_setup [worst max -from [all_inputs]] input_hold [worst min -from [all_inputs]] \
    output_setup [worst max -to [all_outputs]] output_hold [worst min -to [all_outputs]]]
puts "check_handoff_sdc: [file tail $env(SDC)] $figures"

# early and late latency of each budget's reference pin, rising edge
set channel [open $env(SDC)]
set text [read $channel]
close $channel
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
}
dict for {clock pin} $references {
    with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
        puts "check_handoff_sdc: [file tail $env(SDC)] latency $clock $early $late $pin"
    }
}
