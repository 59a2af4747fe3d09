source flow/common/views.tcl

read_db $build/spares.odb
read_sdc $env(SDC_FUNC)

set block [ord::get_db_block]
set failures {}

# every endpoint constrained
set setup_report $build/reports/check_setup.txt
check_setup -verbose > $setup_report
if {[file size $setup_report]} {
    lappend failures "constraints have gaps, see $setup_report"
}

# legal cells
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# macros: fixed, inside the core, on the manufacturing grid, apart, pins towards the lanes
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lassign [$iterm getAvgXY] found pin_x
            break
        }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x eq "" || ($pin_x - $centre) * ($middle - $centre) <= 0} {
        lappend failures "macro $name does not face the lanes with its pins"
    }
}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# every supply pin on its net, and each net one piece from its pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net is not connected: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "check: $failure"
    }
    error "check: [llength $failures] failures"
}
puts "check: placement, macros, supplies and constraints clean"
