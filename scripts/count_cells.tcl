set netlist [lindex $argv 0]
set lefs [lrange $argv 1 end]
if {$netlist eq "" || ![llength $lefs]} {
    puts stderr "usage: count_cells.tcl NETLIST LEF..."
    exit 2
}

# cell sizes
set size {}
foreach lef $lefs {
    set channel [open $lef]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set cell $name
        } elseif {[regexp {^(SITE|END)\s} $line]} {
            set cell ""
        } elseif {$cell ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set size $cell [expr {$width * $height}]
        }
    }
    close $channel
}

# instances: one per line, master then name; spares are counted apart
set counts {}
set spare_cells 0
set spare_area 0.0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\(} $line -> master name] && [dict exists $size $master]} {
        if {[string match spare_* $name]} {
            incr spare_cells
            set spare_area [expr {$spare_area + [dict get $size $master]}]
        } else {
            dict incr counts $master
        }
    }
}
close $channel

set instances 0
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
dict for {master count} $counts {
    incr instances $count
    set area [expr {$count * [dict get $size $master]}]
    if {[string match *_ASAP7_75t_* $master]} {
        incr cells $count
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(DFF|SDF)} $master]} {
            incr flops $count
        }
        if {[string match *_SL $master]} {
            incr slvt $count
        }
    } else {
        set macro_area [expr {$macro_area + $area}]
    }
}
if {!$instances} {
    puts stderr "count_cells: no instance of a known cell in $netlist"
    exit 1
}
puts [format "instances %d\ncells %d\nmacros %d\nflops %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nslvt_cells %d\nslvt_pct %.1f\nspare_cells %d\nspare_area_um2 %.1f" \
    $instances $cells [expr {$instances - $cells}] $flops $cell_area $macro_area $slvt [expr {100.0 * $slvt / $cells}] \
    $spare_cells $spare_area]
