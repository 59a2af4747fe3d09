set corners {slow typical fast}
set spef_names {slow SS typical TT fast FF}
set limit [expr {[info exists env(LATENCY_LIMIT)] ? $env(LATENCY_LIMIT) : 10.0}]

proc fail {text} {
    puts "check_view_latency: $text FAIL"
    exit 1
}

proc input {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "input $path missing"
    }
    return $path
}

# clock tree delay of core_clk in a timing view at an input slew, interpolated in the rise table
proc view_latency {view kind slew} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        fail "$view has no pin core_clk"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $section -> template values]} {
        fail "$view gives no $kind clock tree path"
    }
    if {![regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*?index_1\("([^"]+)"\)}] $text -> index]} {
        fail "$view has no index of $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        fail "$view $kind clock tree path has [llength $values] values on [llength $index] slews"
    }
    foreach number [concat $index $values] {
        if {![string is double -strict [string trim $number]]} {
            fail "$view $kind clock tree path holds '$number'"
        }
    }
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc midpoint {view slew} {
    expr {([view_latency $view min $slew] + [view_latency $view max $slew]) / 2}
}

# The views are read at the slew that the routed top gives each partition's clock pin, which is the
# slew that its taps were balanced at. The top is timed with release 3.0's views, as it was built.
set reference $env(REFERENCE_VIEWS)
set views $env(VIEWS)
define_corners {*}$corners
foreach corner $corners {
    set cell_libs [dict get {slow SLOW_CELL_LIBS typical TYPICAL_CELL_LIBS fast FAST_CELL_LIBS} $corner]
    foreach lib [concat $env($cell_libs) $env(MEMORY_LIBS) [input $reference/alpm_partition_$corner.lib]] {
        read_liberty -corner $corner $lib
    }
    input $views/alpm_partition_$corner.lib
}

read_db [input $env(TOP_DATABASE)]
foreach corner $corners {
    read_spef -corner $corner [input $env(TOP_RUN)/parasitics/[dict get $spef_names $corner].spef]
}
set ::clock_tree_built 1
read_sdc [input $env(TOP_SDC)]
set_propagated_clock [all_clocks]
unset_timing_derate
source flow/common/clock_arrival.tcl

set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == alpm_partition" *] -filter "name == core_clk"]
if {[llength $clock_pins] != 4} {
    fail "[llength $clock_pins] partition clock pins in $env(TOP_DATABASE), not 4"
}

# one line a corner, at the clock pin where the views lie furthest apart
set failed 0
foreach corner $corners {
    set worst ""
    foreach pin $clock_pins {
        set slew [rise_slew $pin $corner]
        if {![string is double -strict $slew]} {
            fail "no slew at [get_full_name $pin] at $corner"
        }
        set stated [midpoint $reference/alpm_partition_$corner.lib $slew]
        set derivative [midpoint $views/alpm_partition_$corner.lib $slew]
        set difference [expr {$derivative - $stated}]
        if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference $stated $derivative [get_full_name $pin] $slew]
        }
    }
    lassign $worst difference stated derivative name slew
    set pass [expr {abs($difference) <= $limit}]
    if {!$pass} {
        set failed 1
    }
    puts [format "check_view_latency: %s midpoint %.1f ps against release 3.0's %.1f ps, difference %+.1f ps at %s (slew %.1f ps, limit %.0f) %s" \
        $corner $derivative $stated $difference $name $slew $limit [expr {$pass ? "PASS" : "FAIL"}]]
}
exit $failed
