source flow/common/corners.tcl

if {[llength $corners] != 1} {
    error "abstract: one corner a session, not $corners"
}
set corner [lindex $corners 0]

# The timer sees the extracted wires only once they are read back as SPEF. Without them the view's
# clock-to-output arcs and clock tree paths came out 110 to 170 ps short at the slow corner.
read_db $build/final.odb
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef
set ::clock_tree_built 1
read_sdc $env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
