source flow/common/corners.tcl
source flow/top/route_settings.tcl

set eco $env(ECO_BUILD)
set reports $eco/reports
file mkdir $reports

read_db $env(ECO_START)
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(SETRC)
set_wire_rc -clock -layer M5
set_dont_use [concat $env(PNR_DONT_USE) $repair_dont_use]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
source [file rootname $env(ECO_PLAN)].tcl
set prefix [dict get $plan prefix]

# start state, for the report and for locking
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

proc is_sequential {inst} {
    regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|alpm_partition)} [[$inst getMaster] getName]
}

proc eco_name {name} {
    global prefix
    if {[string match {_*_} $name]} {
        return "$prefix[string trim $name _]"
    }
    return $name
}

# new cells: flip-flops as their scan twins, gates as synthesized
set created {}
dict for {name item} [dict get $plan instances] {
    set master [dict get $item master]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> drive flavor]} {
        set master SDFH${drive}_ASAP7_75t_$flavor
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell [eco_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create [eco_name $name]"
    }
    dict set created [eco_name $name] $inst
}

proc net_of {spec} {
    global block prefix
    set kind [lindex $spec 0]
    set value [lindex $spec 1]
    switch $kind {
        new {
            set name "$prefix[string map {\[ _ \] _ . _} [string trim $value _\\]]"
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                error "eco: no net $value in the routed top"
            }
            return $net
        }
        pin {
            set inst [$block findInst [lindex $value 0]]
            if {$inst eq "NULL"} {
                error "eco: no instance [lindex $value 0]"
            }
            set net [[$inst findITerm [lindex $value 1]] getNet]
            if {$net eq "NULL"} {
                error "eco: [lindex $value 0]/[lindex $value 1] is unconnected"
            }
            return $net
        }
        port {
            return [list port $value]
        }
    }
    error "eco: unknown net kind $kind"
}

# connections of the new cells; clock, scan and port pins are joined once the cells are placed
set late_pins {}
set touched {}
dict for {name item} [dict get $plan instances] {
    set inst [dict get $created [eco_name $name]]
    dict for {pin spec} [dict get $item pins] {
        set net [net_of $spec]
        if {[lindex $net 0] eq "port"} {
            lappend late_pins [list $inst $pin [lindex $net 1]]
            continue
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# changed inputs of the routed top's registers take their new cones
set released {}
foreach item [dict get $plan rewired] {
    set inst [$block findInst [dict get $item inst]]
    set iterm [$inst findITerm [dict get $item pin]]
    set old [$iterm getNet]
    set net [net_of [dict get $item net]]
    if {[lindex $net 0] eq "port"} {
        error "eco: [dict get $item inst] would read a port directly"
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
    if {$old ne "NULL"} {
        lappend released $old
    }
}

# gates left without a load are removed, back through their cones
proc has_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}

set removed {}
set released [lmap net $released {$net getName}]
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[has_load $net]} {
        dict set touched [$net getName] 1
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    foreach inst $drivers {
        if {[is_sequential $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend released [$input getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [dict size $created] cells added, [llength $removed] removed"

# first places: the mean of the placed pins that each new cell joins, refined a few times
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$peer getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

for {set round 0} {$round < 6} {incr round} {
    dict for {name inst} $created {
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
dict for {name inst} $created {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: $name joins no placed cell"
    }
}

# the nearest existing cell of a kind
proc nearest {inst pattern exclude {skip {}}} {
    global block created
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {![string match $pattern [[$other getMaster] getName]] || [regexp $exclude [$other getName]]
            || [dict exists $skip [$other getName]] || [dict exists $created [$other getName]]} {
            continue
        }
        if {[$other getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# A new gate takes its clock from the net that clocks the nearest gate of the core's own logic,
# which the tree balanced with a gate's delay included. Its test enable and the new scan flip-flops'
# enable come from the same places as their neighbours'.
set core_only {^(u_mgmt_link|u_partition_|scan_lockup|u_lookup_count|u_hit_count)}
foreach item $late_pins {
    lassign $item inst pin port
    switch -- "$pin $port" {
        "CLK core_clk" {
            set peer [nearest $inst ICG* $core_only]
        }
        "SE scan_en" {
            set peer [nearest $inst ICG* $core_only]
        }
        default {
            error "eco: [$inst getName]/$pin reads port $port, which the ECO does not join"
        }
    }
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
}

# scan: each group of new flip-flops joins the core chain segment of the flip-flop nearest to it
proc scan_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

set groups {}
dict for {name inst} $created {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set group [lindex [split $name .] 0]
    dict lappend groups $group $inst
}

set stitched {}
dict for {group flops} $groups {
    set flops [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ay == $by ? $ax - $bx : $ay - $by}
    }}} $flops]
    set first [lindex $flops 0]
    set enable [[[nearest $first SDFH* {^(u_mgmt_link|u_partition_|u_lookup_count|u_hit_count)}] findITerm SE] getNet]

    # the nearest core flip-flop that feeds another scan flip-flop directly, outside a synchronizer
    set anchor ""
    set exclude {^(u_mgmt_link|u_partition_|u_lookup_count|u_hit_count|.*sync|.*stages)}
    set skip {}
    while {$anchor eq ""} {
        set candidate [nearest $first SDFH* $exclude $skip]
        if {$candidate eq ""} {
            error "eco: no scan flip-flop to stitch $group into"
        }
        if {[scan_successor $candidate] ne ""} {
            set anchor $candidate
        } else {
            dict set skip [$candidate getName] 1
        }
    }
    set next [scan_successor $anchor]
    set tail_net [$next getNet]
    $next disconnect
    set previous $tail_net
    foreach flop $flops {
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${prefix}scan_[string map {. _ [ _ ] _ $ _} [$flop getName]]"]
            [$flop findITerm QN] connect $previous
        }
    }
    $next connect $previous
    dict set touched [$tail_net getName] 1
    dict set touched [$previous getName] 1
    dict set touched [$enable getName] 1
    lappend stitched [list $group [llength $flops] [$anchor getName] [[$next getInst] getName]]
    puts "eco: $group, [llength $flops] flip-flops, stitched after [$anchor getName]"
}

# chains as built: follow each scan input through flip-flops, partitions and latches, searching
# through buffers, since a flip-flop's output also feeds its logic through buffers of its own
proc chain_step {net chain} {
    set frontier [list $net]
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
        set buffers {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return [list end {}]
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    return [list flop [[$inst findITerm QN] getNet]]
                } elseif {[string match {scan_in*} $pin] && $master eq "alpm_partition"} {
                    return [list [string index [$inst getName] end] [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]]
                } elseif {$pin eq "D" && [string match DLL* $master]} {
                    return [list latch [[$inst findITerm Q] getNet]]
                } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                    lappend buffers [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $buffers
    }
    error "eco: chain $chain ends at [$net getName]"
}

proc trace_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set partition none
    for {set steps 0} {$steps < 100000} {incr steps} {
        lassign [chain_step $net $chain] kind next
        switch -- $kind {
            end {
                return [list $partition $flops]
            }
            flop {
                incr flops
            }
            latch {
            }
            default {
                set partition $kind
            }
        }
        set net $next
    }
    error "eco: chain $chain does not end"
}

set chain_report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
    lassign [trace_chain $chain] partition flops
    puts $chain_report "chain $chain partition $partition top_flops $flops"
}
close $chain_report

# The start cells keep their masters and places; new cells are sized and buffered, and hold is
# repaired on the new and changed paths alone.
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend start_insts $inst
        set_dont_touch [$inst getName]
    }
}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
detailed_placement
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# new nets, nets whose pins changed, and nets of new cells are routed again
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/eco_drc.rpt -verbose 0

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $eco/stats.odb
write_def $eco/stats.def
write_verilog $eco/stats.v

extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $eco/stats.spef
read_spef $eco/stats.spef
report_worst_slack -max > $reports/eco_worst.txt
report_worst_slack -min >> $reports/eco_worst.txt
report_checks -path_delay max -through [get_pins -hierarchical u_lookup_count*] -format full_clock_expanded > $reports/eco_new_paths.txt
