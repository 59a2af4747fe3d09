source flow/common/corners.tcl

# the layout and parasitics that the sign-off run timed
read_def $env(LAYOUT_DEF)
foreach {corner name} {slow SS typical TT fast FF} {
    read_spef -corner $corner $env(PARASITICS)/$name.spef
}

# The working constraints place the port budgets at the registers' mean clock arrival through the
# sign-off command's SDC procedures. Evaluated here on the built tree, with every corner loaded, they
# keep the register nearest the mean at all corners as each budget's reference pin, and the file
# written stands alone.
set ::clock_tree_built 1
read_sdc $env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $env(HANDOFF_SDC)

# The drivers name no library, so that each corner finds its own, and the derate of the typical-only
# memory view, written once for each loaded corner, stands once.
set channel [open $env(HANDOFF_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept {}
set seen {}
foreach line $lines {
    regsub { -library \S+} $line {} line
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend kept $line
}
set channel [open $env(HANDOFF_SDC) w]
puts -nonewline $channel [join $kept \n]
close $channel
