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

# The derivative keeps release 1.0's die, pins and supply pins (Specification, Wide-memory derivative),
# so the sizes come from the released abstract. Rows are 0.27 um and M4 tracks 0.048 um, so the
# macro and the core corner stand on a 2.16 um grid, which puts the macro pins on M4 tracks.
set grid 2.16
set strap_pitch 4.32
set pin_pitch 0.096
set margin $grid
set released_lef views/release_1_0/alpm_partition.lef
set channel [open $released_lef]
set released [read $channel]
close $channel
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $released -> die_width die_height]} {
    error "floorplan: no SIZE in $released_lef"
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {abs($core_height / $strap_pitch - round($core_height / $strap_pitch)) > 1e-6} {
    error "floorplan: core height $core_height is not a whole number of M6 strap pitches"
}
if {$macro_count != 1 || [$macro_master getName] ne "fakeram7_256x256"} {
    error "floorplan: the derivative holds one fakeram7_256x256, found $macro_count macros"
}
puts [format "floorplan: cells %.1f um2, 1 macro, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $core_width $core_height \
    [expr {($cell_area + $macro_width * $macro_height) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(TRACKS)

# The macro stands against the west edge from the south corner, mirrored so that its pin edge
# faces the logic: the read pins over the south 37 um, the write pins above them, and address and
# controls at the north end, nearest the partition's pins in the north-east corner.
set macro [lindex $macros 0]
place_macro -macro_name [$macro getName] -orientation MY -location [list $margin $margin]

# Halo: a full grid step on the pin edge, where the row register and the staged words stand and each
# M4 pin leaves on its own track, and one row step elsewhere.
set pin_halo 2.16
set halo 1.08
set box [$macro getBBox]
odb::dbBlockage_create $block [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin] \
    [expr {[$box xMax] + [ord::microns_to_dbu $pin_halo]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]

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
    -halo_width_x $pin_halo -halo_width_y $halo

set_routing_layers -signal M2-M6 -clock M2-M6

# scan flops before the grid and placement
source flow/common/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
