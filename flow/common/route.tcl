source flow/common/corners.tcl
source $env(STAGES)/route_settings.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(SETRC)
set_wire_rc -clock -layer M5
set_dont_use [concat $env(PNR_DONT_USE) $repair_dont_use]

set reports $build/reports

# global routing under the level's top layer
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -guide_file $build/route.guide -congestion_report_file $reports/route_congestion.rpt

# timing on the global routes, then a last repair
estimate_parasitics -global_routing
if {[file exists $env(STAGES)/budgets.tcl]} {
    source $env(STAGES)/budgets.tcl
}
report_worst_slack -max > $reports/groute_worst.txt
report_worst_slack -min >> $reports/groute_worst.txt
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
if {$route_slvt_pass} {
    unset_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin $route_setup_margin
    set_dont_use *_ASAP7_75t_SL
}
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement

# ASAP7's technology LEF has no antenna rules and the kit no diode, so the check stands alone.
check_antennas -report_file $reports/route_antenna.txt

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 0

# fill every gap of the rows, so that wells, implants and rails are continuous
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_worst_slack -max > $reports/route_worst.txt
report_worst_slack -min >> $reports/route_worst.txt
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        > $reports/route_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        > $reports/route_hold_$corner.txt
}
if {$report_route_skew} {
    report_clock_skew > $reports/route_skew.txt
}
report_design_area > $reports/route_area.txt
