# global-route congestion of a routed level, from the gcell capacity and usage that the router keeps
# in the database: a table over a band of x, the block's worst, and a heat map
read_db $env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {M2 M3 M4 M5 M6}
set band [lmap value $env(BAND) {ord::microns_to_dbu $value}]
set step [ord::microns_to_dbu [expr {[info exists env(STEP)] ? $env(STEP) : 4.56}]]

proc fail {text} {
    puts "congestion_map: $text FAIL"
    exit 1
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "no gcell grid in $env(DATABASE)"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set nx [llength $xs]
set ny [llength $ys]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# share of each gcell's capacity in use, a layer at a time
set capacity_total 0
foreach layer $layers {
    set object [$tech findLayer $layer]
    for {set x 0} {$x < $nx} {incr x} {
        for {set y 0} {$y < $ny} {incr y} {
            set capacity [$grid getCapacity $object $x $y]
            set usage [$grid getUsage $object $x $y]
            set capacity_total [expr {$capacity_total + $capacity}]
            set share($layer,$x,$y) [expr {$capacity > 0 ? double($usage) / $capacity : ($usage > 0 ? 9.99 : 0.0)}]
        }
    }
}
if {$capacity_total == 0} {
    fail "the gcell grid of $env(DATABASE) holds no capacity"
}

# the band, in rows of about STEP
set columns {}
for {set x 0} {$x < $nx} {incr x} {
    set centre [expr {([lindex $xs $x] + [lindex $xs [expr {$x + 1}]]) / 2}]
    if {$centre >= [lindex $band 0] && $centre < [lindex $band 1]} {
        lappend columns $x
    }
}
if {![llength $columns]} {
    fail "no gcell in the band"
}
puts [format "congestion_map: band x %.2f to %.2f um, %d gcells wide; share of capacity in use, highest gcell / mean" \
    [ord::dbu_to_microns [lindex $band 0]] [ord::dbu_to_microns [lindex $band 1]] [llength $columns]]
puts [format "%-14s%s" y_um [join [lmap layer $layers {format "%13s" $layer}] ""]]
set y 0
while {$y < $ny} {
    set rows {}
    while {$y < $ny && ([llength $rows] == 0 || [lindex $ys $y] - [lindex $ys [lindex $rows 0]] < $step)} {
        lappend rows $y
        incr y
    }
    set line [format "%6.2f-%6.2f " [ord::dbu_to_microns [lindex $ys [lindex $rows 0]]] [ord::dbu_to_microns [lindex $ys $y]]]
    foreach layer $layers {
        set values {}
        foreach x $columns {
            foreach row $rows {
                lappend values $share($layer,$x,$row)
            }
        }
        append line [format "%7.0f%%/%3.0f%%" [expr {100 * [tcl::mathfunc::max {*}$values]}] \
            [expr {100 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    puts $line
}

# the whole block: highest share and gcells over capacity a layer
foreach layer $layers {
    set highest 0.0
    set over 0
    for {set x 0} {$x < $nx} {incr x} {
        for {set y 0} {$y < $ny} {incr y} {
            set highest [expr {max($highest, $share($layer,$x,$y))}]
            if {$share($layer,$x,$y) > 1.0} {
                incr over
            }
        }
    }
    puts [format "congestion_map: %s highest gcell %.0f%%, %d gcells over capacity" $layer [expr {100 * $highest}] $over]
}

# heat map of the highest share over the layers, north up, 4 pixels a gcell
if {[info exists env(PICTURE)]} {
    set scale 4
    set channel [open $env(PICTURE) wb]
    puts -nonewline $channel "P6 [expr {$nx * $scale}] [expr {$ny * $scale}] 255\n"
    for {set y [expr {$ny - 1}]} {$y >= 0} {incr y -1} {
        set row ""
        for {set x 0} {$x < $nx} {incr x} {
            set level [tcl::mathfunc::max {*}[lmap layer $layers {set share($layer,$x,$y)}]]
            set level [expr {min(1.0, $level)}]
            set pixel [binary format ccc [expr {int(255 * $level)}] [expr {int(255 * (1 - abs(2 * $level - 1)))}] [expr {int(255 * (1 - $level))}]]
            append row [string repeat $pixel $scale]
        }
        puts -nonewline $channel [string repeat $row $scale]
    }
    close $channel
}
