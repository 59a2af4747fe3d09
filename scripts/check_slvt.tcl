lassign $argv level def
if {$level eq "" || $def eq ""} {
    puts stderr "usage: check_slvt.tcl LEVEL DEF"
    exit 2
}
if {[catch {open $def} channel]} {
    puts "FAIL $level SLVT share: $def cannot be read"
    exit 1
}
set text [read $channel]
close $channel
if {![regexp {END DESIGN\s*$} $text]} {
    puts "FAIL $level SLVT share: $def is cut short"
    exit 1
}
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text $start]
if {$start < 0 || $end < 0 || ![regexp {^\nCOMPONENTS (\d+) ;} [string range $text $start end] -> listed]} {
    puts "FAIL $level SLVT share: $def has no COMPONENTS section"
    exit 1
}

# Taps, fillers and decaps carry no logic and stay out of both counts. Spares are counted apart
# (Specification, Spare cells).
set counts {R 0 L 0 SL 0}
set spares {R 0 L 0 SL 0}
set components 0
foreach {all name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} [string range $text $start $end]] {
    incr components
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        continue
    }
    if {[string match spare_* $name]} {
        dict incr spares $flavor
    } else {
        dict incr counts $flavor
    }
}
if {$components != $listed} {
    puts "FAIL $level SLVT share: read $components of $listed components in $def"
    exit 1
}

# at most 25% of the cells at each level, the specification's limit
set limit 25.0
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    puts "FAIL $level SLVT share: no standard cell in $def"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set pass [expr {$share <= $limit}]
set spare_cells [tcl::mathop::+ {*}[dict values $spares]]
set with_spares [expr {100.0 * ([dict get $counts SL] + [dict get $spares SL]) / ($cells + $spare_cells)}]
puts [format "%s %s SLVT share: %.1f%% (%d SLVT of %d logic cells, %d LVT, %d RVT), limit %.0f%%; %d spares (%d SLVT) apart, %.1f%% with them" \
    [expr {$pass ? "PASS" : "FAIL"}] $level $share [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] $limit \
    $spare_cells [dict get $spares SL] $with_spares]
exit [expr {!$pass}]
