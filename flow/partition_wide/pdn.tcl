source flow/common/views.tcl

read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails under the rows, M5 and M6 straps. M6 straps repeat every 4.32 um,
# VSS on both core edges and VDD half a pitch from VSS, so that over a core of whole pitches the
# pattern is the same under MX. The M6 straps are the supply pins.
set strap_pitch 4.32
set m6_width 0.288
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.48
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2 - $m6_width}] \
    -pitch $strap_pitch -offset 0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The 256x256 macro draws 24 mW in one place (Specification, Wide-memory derivative), four times a
# 256x64's, through the same pattern of M4 rails across its whole width. The M6 straps are the supply
# pins and stay as release 1.0's, so the added capacity is on M5 alone: straps over the macro at half
# the core's pitch, midway between the core's straps, each with vias to every M4 rail of its net that
# it crosses. The grid would fill the macro to its edge, and a 31st pair's VDD strap stood 0.05 um
# inside the pin edge, where its M4 via enclosures came 34 nm from the pin wires (M4.S.2, seen only
# at the top, whose check reaches inside the partition's macro). Thirty pairs end 0.59 um inside.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
define_pdn_grid -name macros -macro -cells [dict keys $macro_masters] -halo {1.08 1.08 1.08 1.08} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.74 -number_of_straps 30
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# the M6 pattern must read the same after MX about the core's middle
set block [ord::get_db_block]
set core [$block getCoreArea]
set mirror [expr {[$core yMin] + [$core yMax]}]
foreach net {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    set mirrored [lsort -integer -unique [lmap y $centres {expr {$mirror - $y}}]]
    if {$centres ne $mirrored} {
        error "pdn: the M6 $net straps are not symmetric under MX"
    }
    puts "pdn: [llength $centres] M6 $net straps, symmetric under MX"
}

write_db $build/pdn.odb
write_def $build/pdn.def
