source flow/common/views.tcl

read_db $env(DATABASE)
set ::clock_tree_built 1
read_spef $env(SPEF)
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(SPARE_PLAN)

set block [ord::get_db_block]
set level $env(LEVEL)

# cost of a one-gate spare fix at SS against the length of each of its two wires
set costs {}
set channel [open $env(FIX_COST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+)\s+\S+\s+([0-9.]+)\s+([0-9.]+)} $line -> wire rvt slvt]} {
        lappend costs [list $wire $rvt $slvt]
    }
}
close $channel
if {[llength $costs] < 2} {
    puts "endpoint_slack: no cost table in $env(FIX_COST) FAIL"
    exit 1
}

proc fix_cost {wire flavor} {
    set column [expr {$flavor eq "rvt" ? 1 : 2}]
    set previous [lindex $::costs 0]
    foreach row [lrange $::costs 1 end] {
        if {$wire <= [lindex $row 0]} {
            set span [expr {double([lindex $row 0] - [lindex $previous 0])}]
            set part [expr {($wire - [lindex $previous 0]) / $span}]
            return [expr {[lindex $previous $column] + $part * ([lindex $row $column] - [lindex $previous $column])}]
        }
        set previous $row
    }
    return ""
}

# setup slack at SS of every flip-flop's D pin
set slacks {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    set name [get_full_name [$pin instance]]
    if {[string match spare_* $name]} {
        continue
    }
    lappend slacks [list $slack $name]
}
set slacks [lsort -real -index 0 $slacks]
set count [llength $slacks]
if {$count == 0} {
    puts "endpoint_slack: no timed flip-flop D pin FAIL"
    exit 1
}
puts [format "endpoint_slack: %s %d flip-flop D pins timed, worst %.1f ps" $level $count [lindex $slacks 0 0]]
foreach share {0.01 0.1 0.5} {
    set index [expr {int($share * $count)}]
    puts [format "endpoint_slack: %s %.0f%% of the endpoints keep %.1f ps or less" $level [expr {100 * $share}] [lindex $slacks $index 0]]
}

# The nearest cluster serves a fix. Each wire runs up to 1.4 times the Manhattan distance from the
# cluster's centre (Specification, Spare cells), plus the cluster's 4 um radius.
set clusters {}
foreach {name x y set clocks} $spare_clusters {
    lappend clusters [list $name $x $y]
}
set served {}
foreach entry $slacks {
    lassign $entry slack name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "endpoint_slack: $name not in the database FAIL"
        exit 1
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set best ""
    foreach cluster $clusters {
        lassign $cluster cluster_name cluster_x cluster_y
        set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $cluster_name $distance]
        }
    }
    lassign $best cluster distance
    set wire [expr {1.4 * $distance + 4}]
    set rvt [fix_cost $wire rvt]
    set slvt [fix_cost $wire slvt]
    if {![dict exists $served $cluster]} {
        dict set served $cluster [list 0 0 0 $slack $wire]
    }
    lassign [dict get $served $cluster] total rvt_fits slvt_fits worst longest
    incr total
    if {$rvt ne "" && $slack >= $rvt} {
        incr rvt_fits
    }
    if {$slvt ne "" && $slack >= $slvt} {
        incr slvt_fits
    }
    dict set served $cluster [list $total $rvt_fits $slvt_fits [expr {min($worst, $slack)}] [expr {max($longest, $wire)}]]
}

# clusters by the least slack among the endpoints that they serve
set rows {}
dict for {cluster figures} $served {
    lappend rows [concat $cluster $figures]
}
puts [format "endpoint_slack: %-18s %9s %9s %9s %10s %9s" cluster endpoints rvt_fits slvt_fits least_ps wire_um]
foreach row [lsort -real -index 4 $rows] {
    lassign $row cluster total rvt_fits slvt_fits worst longest
    puts [format "endpoint_slack: %-18s %9d %9d %9d %10.1f %9.1f" $cluster $total $rvt_fits $slvt_fits $worst $longest]
}
