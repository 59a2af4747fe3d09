source flow/common/views.tcl

read_verilog $build/synth.v
link_design $design
read_sdc $env(SDC_FUNC)
source $env(SETRC)

# partition outline and supply straps
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster alpm_partition]
set w [expr {[$partition getWidth] / double($unit)}]
set h [expr {[$partition getHeight] / double($unit)}]
set straps {}
foreach terminal [$partition getMTerms] {
    if {[$terminal getName] ne "VDD"} continue
    foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend straps [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            }
        }
    }
}
set straps [lsort -real -unique $straps]
set strap_offset [lindex $straps 0]
set strap_pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]

# channel
# Partition 3 is mirrored about x, so its VDD straps fall on the grid of the lower partitions only when
# c is twice the strap offset modulo the pitch. The widest such channel up to 12 um is taken.
set row_height 0.27
set site_width 0.054
set c -1
for {set k 0} {$k < 10} {incr k} {
    set candidate [expr {fmod(2 * $strap_offset, $strap_pitch) + $k * $strap_pitch}]
    if {$candidate <= 12.0 + 1e-6} {
        set c $candidate
    }
}
set rows_in_c [expr {$c / $row_height}]
if {$c < 0 || abs($rows_in_c - round($rows_in_c)) > 1e-6} {
    error "floorplan: no channel of at most 12 um puts the mirrored straps on the grid (offset $strap_offset, pitch $strap_pitch)"
}
set c [expr {round($rows_in_c) * $row_height}]

# outline: W = 3w + 2c, H = 2(h + c), notch W/3 wide and H/2 tall at the north-east corner
set die_width [expr {3 * $w + 2 * $c}]
set die_height [expr {2 * ($h + $c)}]
set notch_x [expr {round(($die_width - $die_width / 3.0) / $site_width) * $site_width}]
set notch_y [expr {$h + $c}]

# The rail on the notch's lower edge would lie half outside the die and be dropped by the grid, so the core
# stops one row short of that edge.
set core_notch_y [expr {$notch_y - $row_height}]
set core [list 0 0 $die_width 0 $die_width $core_notch_y $notch_x $core_notch_y $notch_x $die_height 0 $die_height]

# The router takes the notch of an L-shaped die for an obstruction and flags every pin on its edge
# with a short and an end-of-line space. The die is therefore the bounding box and the core keeps
# the L. The notch is blocked for placement and on every layer. The key pins end on the notch's
# edge in M4, so M4 alone is blocked 0.072 um clear of it, the spacing that M4 keeps to wide metal,
# and no wire can reach past the edge.
initialize_floorplan -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] -core_area $core -site asap7sc7p5t
source $env(TRACKS)
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# The rows span the box, so those beside the notch are cut at its edge and no cell can stand in it.
set notch_x_dbu [ord::microns_to_dbu $notch_x]
set core_notch_y_dbu [ord::microns_to_dbu $core_notch_y]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $core_notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {($notch_x_dbu - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set clearance [expr {[$layer getName] eq "M4" ? 0.072 : 0.0}]
        odb::dbObstruction_create $block $layer [ord::microns_to_dbu [expr {$notch_x + $clearance}]] \
            [ord::microns_to_dbu $notch_y] [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
    }
}
puts [format "floorplan: w %.3f h %.3f c %.3f box %.3f x %.3f notch %.3f x %.3f" $w $h $c $die_width $die_height \
    [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

# partitions
# place_macro moves a mirrored partition onto the pin tracks. Under MX partition 3's pins fall half an
# M4 pitch off their tracks at y h + c, which leaves the router no access to any of them.
place_macro -macro_name u_partition_0 -location [list 0 0] -orientation R0
place_macro -macro_name u_partition_1 -location [list [expr {$w + $c}] 0] -orientation R0
place_macro -macro_name u_partition_2 -location [list [expr {2 * $w + 2 * $c}] 0] -orientation MY
place_macro -macro_name u_partition_3 -location [list 0 [expr {$h + $c}]] -orientation MX
foreach index {0 1 2 3} {
    set partition_inst [$block findInst u_partition_$index]
    $partition_inst setPlacementStatus FIRM
    puts "floorplan: u_partition_$index at [lmap value [$partition_inst getLocation] {ord::dbu_to_microns $value}] [$partition_inst getOrient]"
}

# index macros
# The four banks stand in one row in the north half of the top logic region, as two mirrored pairs
# back to back. The pins of each pair face the lane between its macros, where the address and read
# registers sit, and the lanes share the width that the macros leave. The row ends at the height of
# the management band (2h + c), so that the band runs on above the macros into the region.
set banks {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] && [$master getName] ne "alpm_partition"} {
        lappend banks [$instance getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "floorplan: expected four index macros, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($unit)}]
set bank_height [expr {[$bank_master getHeight] / double($unit)}]
set halo 1.08
set region_width [expr {$notch_x - $w}]
set lane [expr {floor(($region_width - 4 * $bank_width - 2 * $halo) / 2 / $site_width) * $site_width}]
set bank_y [expr {floor((2 * $h + $c - $bank_height) / $row_height) * $row_height}]
set x [expr {$w + $halo}]
foreach {west east} $banks {
    place_macro -macro_name $west -location [list $x $bank_y] -orientation MY
    set x [expr {$x + $bank_width + $lane}]
    place_macro -macro_name $east -location [list $x $bank_y] -orientation R0
    set x [expr {$x + $bank_width}]
}
foreach name $banks {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: index lanes %.3f um" $lane]

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y 0.54

# channels: y h to h + c across the die, x w to w + c and 2w + c to 2w + 2c between the lower partitions
# Soft blockages keep the placer's logic out of the channels, which are left to repair buffers and repeaters.
# The south 20 um of the channel between partitions 0 and 1 stays open for the result select and its port registers.
set result_window 20.0
create_blockage -soft -region [list 0 $h $die_width [expr {$h + $c}]]
create_blockage -soft -region [list $w $result_window [expr {$w + $c}] $h]
create_blockage -soft -region [list [expr {2 * $w + $c}] 0 [expr {2 * $w + 2 * $c}] $h]

# key and core clock pins on the notch's vertical edge, the clock at its inner corner
# The pins are placed by hand, on M4 tracks and wholly inside the die, since the pin placer leaves inner edges alone.
set key_ports [concat key_valid key_ready [lsort -dictionary [lmap port [get_ports {key_vrf* key_dst*}] {get_name $port}]]]
set pin_length 0.168
set pin_x [expr {$notch_x - $pin_length / 2}]
set track_offset 0.012
set track_pitch 0.048
set y [expr {$track_offset + round(($notch_y + 1.0 - $track_offset) / $track_pitch) * $track_pitch}]
foreach name {core_clk core_rst_n} {
    place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size [list $pin_length 0.024]
    set y [expr {$y + 4 * $track_pitch}]
}
set y [expr {($notch_y + $die_height) / 2.0 + 2 * $track_pitch * [llength $key_ports]}]
set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
foreach name $key_ports {
    place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size [list $pin_length 0.024]
    set y [expr {$y - 4 * $track_pitch}]
}

# results on the south edge between partitions 0 and 1, and the management streams, their clock and
# reset, and scan on the west edge of the management band (y 2h + c to H)
# The pin placer chose these places for release 1.0 from its netlist, and would choose others for a
# later one. The chip takes every release as a drop-in, so they are read from release 1.0's abstract.
set released_lef views/release_1_0/alpm_top.lef
set channel [open $released_lef]
set released [read $channel]
close $channel
set placed_ports 0
foreach {all name body} [regexp -all -inline -line -- {^  PIN (\S+)\n((?:(?!  END ).*\n)*?)  END \1$} $released] {
    if {![string match {res_*} $name] && ![regexp {^(cfg_|rsp_|mgmt_clk$|mgmt_rst_n$|scan_)} $name]} {
        continue
    }
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
        error "floorplan: no pin shape for $name in $released_lef"
    }
    # the shape as drawn there, since some have an odd width that a centre and size would round
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    $bpin setPlacementStatus PLACED
    incr placed_ports
}
set wanted [llength [get_ports {res_* cfg_* rsp_* mgmt_clk mgmt_rst_n scan_*}]]
if {$placed_ports != $wanted} {
    error "floorplan: $placed_ports of $wanted south and west pins found in $released_lef"
}

# scan flops before the grid and placement
source flow/common/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
