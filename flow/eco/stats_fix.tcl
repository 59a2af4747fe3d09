# The ECO's routed stage: on the routed database of the ECO stage, with extracted wires, the new
# cells are sized for setup and buffered for hold, their changed nets are routed again, and nets
# that the router left in violation are routed once more. Start cells stay as they are.
set eco_database $env(ECO_BUILD)/stats_route.odb
source flow/eco/session.tcl

# margins on the extracted wires: sign-off's timer read the start top within a few picoseconds of
# the router's
set fix_setup_margin 10
set fix_hold_margin 5
set drc_rounds 2

proc read_names {path} {
    set names {}
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
        dict set names $name 1
    }
    close $file
    return $names
}
set new_cells [read_names $eco/new_cells.txt]
set rerouted [read_names $eco/rerouted_nets.txt]

extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $eco/stats_route.spef
read_spef $eco/stats_route.spef
report_worst_slack -max > $reports/stats_route_worst.txt
report_worst_slack -min >> $reports/stats_route_worst.txt
proc worst_of {path} {
    set file [open $path]
    set lines [lsearch -all -inline [split [read $file] \n] {worst slack*}]
    close $file
    join $lines ", "
}
puts "eco: routed, [worst_of $reports/stats_route_worst.txt]"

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

set present {}
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
set start_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        lappend start_insts $inst
        set_dont_touch [$inst getName]
    }
}
# as in the ECO stage, repairs buffer only nets that the ECO has routed,
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
        continue
    }
    set ours 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cells [[$iterm getInst] getName]]} {
            set ours 1
            break
        }
    }
    if {!$ours} {
        lappend kept_nets $net
    }
}
# except the nets into start endpoints whose hold has fallen under the margin: a new clock gate on
# a leaf of the tree changes that leaf's wire and the arrival at its other flip-flops
set released {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $fix_hold_margin] {
    set pin [get_property $path endpoint]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        dict set released [$net getName] 1
    }
}
set kept_nets [lmap net $kept_nets {expr {[dict exists $released [$net getName]] ? [continue] : $net}}]
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "eco: [llength $kept_nets] nets of the start kept from repairs, [dict size $released] nets into endpoints under the hold margin open to them"
set before [net_pins $block]

# Start cells are locked through the repairs too, not only through legalization: a hold buffer's
# own placement moved a start tie cell by three sites in one layout.
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffering
repair_timing -hold -hold_margin $fix_hold_margin
foreach net $kept_nets {
    $net setDoNotTouch 0
}

detailed_placement
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set after [net_pins $block]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
        incr changed
    }
}
puts "eco: $changed nets changed by the repairs on routed wires"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/stats_fix_drc.rpt -verbose 0

# Nets that the ECO routed and that a violation names lose their wires and are routed again. A
# violation on a net that the ECO left as it was is the start layout's, and is left to sign-off.
proc violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {net:\S+} $sources] {
                dict set nets [string range $source 4 end] 1
            }
        }
    }
    close $file
    return [dict keys $nets]
}

for {set round 1} {$round <= $drc_rounds} {incr round} {
    set nets {}
    foreach name [violation_nets $reports/stats_fix_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[dict exists $rerouted $name]} {
            lappend nets $net
        } elseif {$round == 1} {
            puts "eco: a violation names $name, which the ECO did not route"
        }
    }
    if {[llength $nets] == 0} {
        break
    }
    puts "eco: violation round $round routes [llength $nets] nets again: [lmap net $nets {$net getName}]"
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/stats_fix_drc.rpt -verbose 0
}

# every cell that the ECO added, in either stage
set added_file [open $eco/added_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name] || ![dict exists $present $name]} {
        puts $added_file $name
    }
}
close $added_file

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

foreach inst $start_insts {
    $inst setDoNotTouch 0
}
write_db $eco/stats.odb
write_def $eco/stats.def
write_verilog $eco/stats.v

extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $eco/stats.spef
read_spef $eco/stats.spef
report_worst_slack -max > $reports/eco_worst.txt
report_worst_slack -min >> $reports/eco_worst.txt
puts "eco: final, [worst_of $reports/eco_worst.txt]"
report_checks -path_delay max -through [get_pins -hierarchical {u_lookup_count* u_hit_count*}] -format full_clock_expanded > $reports/eco_new_paths.txt
report_checks -path_delay min -through [get_pins -hierarchical {u_lookup_count* u_hit_count*}] -format full_clock_expanded >> $reports/eco_new_paths.txt
