set level $env(LEVEL)
set corner $env(CORNER)
set run $env(RUN)
set views $env(PARTITION_VIEWS)
set sink_limit [expr {[info exists env(CLOCK_PIN_LIMIT)] ? $env(CLOCK_PIN_LIMIT) : 60.0}]

proc input {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "check_clock_slew: input $path missing FAIL"
        exit 1
    }
    return $path
}

# one corner a session, so that every slew read is that corner's
set spef [dict get {slow SS typical TT fast FF} $corner]
set cell_libs [dict get {slow SLOW_CELL_LIBS typical TYPICAL_CELL_LIBS fast FAST_CELL_LIBS} $corner]
set libs [concat $env($cell_libs) $env(MEMORY_LIBS)]
if {$level eq "alpm_top"} {
    lappend libs [input $views/alpm_partition_$corner.lib]
}
foreach lib $libs {
    read_liberty $lib
}
read_db [input $env(DATABASE)]
read_spef [input $run/parasitics/$spef.spef]
set ::clock_tree_built 1

# The SDC sets no clock-path transition, so the register and clock-gate clock pins are held to the
# sign-off command's 60 ps for ASAP7, which it judges at TT alone, and every other pin of the tree to
# its Liberty limit: 320 ps for the kit's cells and the partition's view, 227 ps for the memories.
proc pin_limit {pin} {
    global sink_limit
    set name [get_full_name $pin]
    set ref [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $ref]} {
        return 227.0
    }
    if {$ref ne "alpm_partition" && [get_property $pin direction] eq "input" && [string match */CLK $name]} {
        return $sink_limit
    }
    return 320.0
}

set failed 0
foreach mode {func shift} {
    read_sdc [input constraints/${level}_$mode.sdc]
    set_propagated_clock [all_clocks]
    set count 0
    set over 0
    set worst_sink {0 none}
    set worst_other {0 none}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        incr count
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
        set limit [pin_limit $pin]
        set kind [expr {$limit == $sink_limit ? "worst_sink" : "worst_other"}]
        if {$slew > [lindex [set $kind] 0]} {
            set $kind [list $slew [get_full_name $pin] $limit]
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 5} {
                puts [format "check_clock_slew: %s %s %s %s %.1f ps over %.0f FAIL" $level $mode $corner [get_full_name $pin] $slew $limit]
            }
        }
    }
    if {$count == 0} {
        puts "check_clock_slew: $level $mode $corner no clock pin found FAIL"
        set failed 1
        continue
    }
    if {$over} {
        set failed 1
    }
    puts [format "check_clock_slew: %s %s %s %d clock pins, clock pins at most %.1f ps (%s, limit %.0f), other tree pins at most %.1f ps (%s), %d over %s" \
        $level $mode $corner $count {*}[lrange $worst_sink 0 1] $sink_limit {*}[lrange $worst_other 0 1] $over \
        [expr {$over ? "FAIL" : "PASS"}]]
}
exit $failed
