source flow/common/corners.tcl
source $env(STAGES)/route_settings.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(SETRC)
if {$eco_route_settings} {
    set_wire_rc -clock -layer M5
}
set_dont_use [concat $env(PNR_DONT_USE) $repair_dont_use]
if {$eco_route_settings} {
    set_routing_layers -signal M2-$top_layer -clock $clock_layers
}

set block [ord::get_db_block]
set reports $build/reports

# parasitics of the routed wires at each corner
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef $build/eco_routed.spef
report_worst_slack -max > $reports/eco_worst_before.txt
report_worst_slack -min >> $reports/eco_worst_before.txt

# what each net joins before the edits
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# a level's own edits on the routed wires, ahead of the repairs
if {[file exists $env(STAGES)/eco_clock.tcl]} {
    source $env(STAGES)/eco_clock.tcl
}
if {[file exists $env(STAGES)/budgets.tcl]} {
    source $env(STAGES)/budgets.tcl
}

# Slew repair where the level asks for it, then hold buffers and sizing on the violations alone.
global_route -start_incremental
if {$eco_repair_design} {
    repair_design
}
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering

# Cells that stay as they were are locked while the new and resized ones are legalized. With
# eco_lock_every_cell, every placed cell is locked, new and resized ones too.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {[$inst getPlacementStatus] eq "PLACED" && ($eco_lock_every_cell || $unchanged)} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose pins changed, moved or were resized are rerouted.
set after [net_pins $block]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: $changed nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/eco_drc.rpt -verbose 0

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_worst_slack -max > $reports/eco_worst.txt
report_worst_slack -min >> $reports/eco_worst.txt
