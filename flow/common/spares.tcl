source flow/common/views.tcl

read_db $build/place.odb
read_sdc $env(SDC_FUNC)
source $env(SETRC)
source $env(STAGES)/spare_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports

set tie_master [$db findMaster $spare_tie]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A cluster is laid out as a block of rows around its centre, a few cells to a row, and the
# legalizer then moves each cell to the nearest free site.
set block_width [ord::microns_to_dbu 3.0]

proc tie_input {iterm} {
    global block tie_master cluster tie_net tie_load tie_count spare_tie_fanout
    if {$tie_net eq "" || $tie_load >= $spare_tie_fanout} {
        set name "spare_${cluster}_tie_$tie_count"
        set net_name "spare_${cluster}_low_$tie_count"
        set tie [odb::dbInst_create $block $tie_master $name]
        lappend ::cluster_cells $tie
        set tie_net [odb::dbNet_create $block $net_name]
        lappend ::tie_nets $tie_net
        [$tie findITerm L] connect $tie_net
        set tie_load 0
        incr tie_count
    }
    $iterm connect $tie_net
    incr tie_load
}

set spare_total 0
set spare_area 0
set tie_nets {}
set summary {}
foreach {cluster x y set_name clocks} $spare_clusters {
    set cluster_cells {}
    set tie_net ""
    set tie_load 0
    set tie_count 0
    set flop_count 0

    # spares of each kind, inputs tied low, outputs open
    foreach {kind count} [dict get $spare_sets $set_name] {
        set master [$db findMaster [dict get $spare_kinds $kind]]
        if {$master eq "NULL" || $master eq ""} {
            error "spares: no cell [dict get $spare_kinds $kind] for kind $kind"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
            lappend cluster_cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                # A spare flop is clocked from the start, so that an ECO needs no new tree branch. The
                # cluster's clocks take its flops in turn.
                if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                    set clock [lindex $clocks [expr {$flop_count % [llength $clocks]}]]
                    $iterm connect [[$block findBTerm $clock] getNet]
                    incr flop_count
                } else {
                    tie_input $iterm
                }
            }
        }
    }

    # a compact block of rows around the centre
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    set rows [expr {int(ceil([llength $cluster_cells] / 4.0))}]
    set row 0
    set offset 0
    foreach inst $cluster_cells {
        set width [[$inst getMaster] getWidth]
        if {$offset + $width > $block_width} {
            incr row
            set offset 0
        }
        set place_x [expr {$centre_x - $block_width / 2 + $offset}]
        set place_y [expr {$centre_y + ($row - $rows / 2) * $row_height}]
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr offset $width
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    incr spare_total [llength $cluster_cells]
    lappend summary [format "%-16s %6.1f %6.1f %-8s %3d cells, %d ties, flops on %s" $cluster $x $y $set_name \
        [llength $cluster_cells] $tie_count [join $clocks {, }]]
}

# tie nets are kept as they are, as the cells are
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# supplies of the new cells, by the grid stage's rules
global_connect

detailed_placement
check_placement

# spares are counted apart from the logic cells
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/spares.txt w]
puts $report "cluster            x_um   y_um set      cells"
foreach line $summary {
    puts $report $line
}
puts $report [format "spares: %d cells, %.2f um2" $spare_total [expr {double($spare_area) / $dbu / $dbu}]]
close $report
puts "spares: $spare_total cells in [expr {[llength $spare_clusters] / 5}] clusters"

estimate_parasitics -placement
report_wns > $reports/spares_wns.txt
report_tns > $reports/spares_tns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/spares_setup.txt

write_db $build/spares.odb
write_def $build/spares.def
write_verilog $build/spares.v
