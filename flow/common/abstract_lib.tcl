source flow/common/corners.tcl

if {[llength $corners] != 1} {
    error "abstract: one corner a session, not $corners"
}
set corner [lindex $corners 0]

# The view is timed on sign-off's extraction of the routed layout, so that the top sees the wires
# that flat timing sees. Without any extraction the clock-to-output arcs and clock tree paths came
# out 110 to 170 ps short at the slow corner, and on the router's own they were 11 ps long.
read_db $build/final.odb
read_spef $env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
