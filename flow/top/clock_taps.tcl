source flow/common/clock_arrival.tcl

# latency inside a partition at its clock pin's slew, midway between the view's earliest and latest
proc partition_latency {corner slew} {
    set path ""
    foreach lib $::env(MACRO_LIBS) {
        if {[string match *alpm_partition_slow.lib $lib]} {
            set path [string map [list _slow.lib _$corner.lib] $lib]
        }
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set sum 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {pin\("core_clk"\).*?timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
        if {![regexp $pattern $text -> template values]} {
            error "clock taps: no $kind in $path"
        }
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            set low [lindex $index $i]
            set high [lindex $index [expr {$i + 1}]]
            if {$slew <= $high} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set value [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
                break
            }
        }
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / 2}]
}

# arrival of a partition's registers: its clock pin plus the view's latency
proc partition_arrival {pin corner} {
    expr {[rise_arrival $pin $corner] + [partition_latency $corner [rise_slew $pin $corner]]}
}

# errors of a tap against the top's mean register arrival, one a corner
proc register_mean {} {
    lmap corner $::corners {mean_clock_arrival core_clk $corner}
}
proc partition_errors {pin} {
    lmap corner $::corners registers [register_mean] {expr {[partition_arrival $pin $corner] - $registers}}
}
proc macro_errors {pin} {
    lmap corner $::corners registers [register_mean] {expr {[rise_arrival $pin $corner] - $registers}}
}
proc worst {errors} {
    tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
}
