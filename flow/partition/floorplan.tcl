source flow/common/views.tcl

read_verilog $build/synth.v
link_design $design
read_sdc $env(SDC_FUNC)
source $env(SETRC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# design figures
# Each flop is counted at the size of its scan twin, since the scan swap below happens after the core
# is sized and the utilization target holds for the scan netlist.
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
        set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavor]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_count [llength $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set signal_pins [lsearch -all -inline -not [lmap bterm [$block getBTerms] {$bterm getName}] {V*}]

# Sizes. Rows are 0.27 um and M4 tracks 0.048 um, so macros and the core corner stand on a 2.16 um
# grid, which puts the macro pins on M4 tracks. The M6 strap pitch of 4.32 um sets the height, so
# that the supply pattern is the same under MX. Pins take every second M4 track on the east edge.
set utilization 0.53
set grid 2.16
set strap_pitch 4.32
set pin_pitch 0.096
set column [expr {int(ceil($macro_count / 2.0))}]
set macro_step [expr {ceil($macro_height / $grid) * $grid}]
set cluster [expr {ceil(([llength $signal_pins] * $pin_pitch + $grid) / $grid) * $grid}]
set core_height [expr {ceil(($column * $macro_step + $cluster) / $strap_pitch) * $strap_pitch}]
set core_area [expr {($cell_area + $macro_count * $macro_width * $macro_height) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set margin $grid

# The chip takes every release as a drop-in, so the die keeps release 1.0's size. Where the cells
# have shrunk since, the starting utilization lies just below the target.
set released_lef views/release_1_0/alpm_partition.lef
set channel [open $released_lef]
set released [read $channel]
close $channel
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $released -> released_width released_height]} {
    error "floorplan: no SIZE in $released_lef"
}
if {abs($released_height - $core_height - 2 * $margin) > 0.001} {
    error "floorplan: core height $core_height does not give release 1.0's die height $released_height"
}
if {$released_width - 2 * $margin < $core_width - 0.001} {
    error "floorplan: the cells need a core $core_width um wide, wider than release 1.0's die of $released_width um allows"
}
set core_width [expr {$released_width - 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, %d macros, core %.3f x %.3f um, pin cluster %.2f um, utilization %.3f" \
    $cell_area $macro_count $core_width $core_height $cluster \
    [expr {($cell_area + $macro_count * $macro_width * $macro_height) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(TRACKS)

# Macros stand in two columns from the south edge, the west one mirrored, so that every pin
# edge faces the lanes. The north-east corner above the east column stays free for the pins.
set west [lrange $macros 0 [expr {$column - 1}]]
set east [lrange $macros $column end]
set row 0
foreach inst $west {
    place_macro -macro_name [$inst getName] -orientation MY \
        -location [list $margin [expr {$margin + $row * $macro_step}]]
    incr row
}
set row 0
foreach inst $east {
    place_macro -macro_name [$inst getName] -orientation R0 \
        -location [list [expr {$margin + $core_width - $macro_width}] [expr {$margin + $row * $macro_step}]]
    incr row
}

# macro halos
set halo 1.08
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - [ord::microns_to_dbu $halo], [ord::microns_to_dbu $margin])}]
    set y0 [expr {max([$box yMin] - [ord::microns_to_dbu $halo], [ord::microns_to_dbu $margin])}]
    set x1 [expr {min([$box xMax] + [ord::microns_to_dbu $halo], [ord::microns_to_dbu [expr {$margin + $core_width}]])}]
    set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Signal pins on M4 at the east edge, from the north-east corner down, grouped by interface.
set order {core_clk core_rst_n lookup_* update_* match_* readback_* scan_*}
set ordered {}
foreach pattern $order {
    foreach name [lsort -dictionary $signal_pins] {
        if {[string match $pattern $name] && $name ni $ordered} {
            lappend ordered $name
        }
    }
}
set m4 [$tech findLayer M4]
set track_offset 0.012
set y [expr {floor(($margin + $core_height - $grid) / $pin_pitch) * $pin_pitch + $track_offset}]
foreach name $ordered {
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}

# taps at the kit's distance
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

set_routing_layers -signal M2-M6 -clock M2-M6

# scan flops before the grid and placement
source flow/common/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
