set build $env(BUILD_LEVEL)
set reports $build/reports
file mkdir $reports
source flow/common/corners.tcl
source $env(STAGES)/route_settings.tcl

read_db $env(START_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(SETRC)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock $clock_layers

set block [ord::get_db_block]
source $env(SPARE_MAP)

# A net written INSTANCE/PIN is the start's net on that pin; any other name is a new net.
proc start_pin {spec} {
    global block
    if {![regexp {^(.+)/([^/]+)$} $spec -> inst_name pin]} {
        error "metal fix: $spec names no pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal fix: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal fix: $inst_name has no pin $pin"
    }
    return $iterm
}

proc map_net {spec} {
    global block new_nets
    if {[string first / $spec] >= 0} {
        set net [[start_pin $spec] getNet]
        if {$net eq "NULL"} {
            error "metal fix: nothing on $spec"
        }
        return $net
    }
    set net [$block findNet $spec]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $spec]
        dict set new_nets $spec 1
    } elseif {![dict exists $new_nets $spec]} {
        error "metal fix: $spec is a net of the start"
    }
    return $net
}

# moves one pin to a net, and notes both nets as changed
proc move_pin {iterm net} {
    global changed
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set changed [$net getName] 1
}

# the spares take their nets, and the start's inputs move
set new_nets {}
set changed {}
set used 0
global_route -start_incremental
foreach {spare function pins} $spare_map {
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || ![string match spare_* $spare]} {
        error "metal fix: $spare is not a spare of the start"
    }
    $inst setDoNotTouch 0
    foreach {pin spec} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal fix: $spare has no pin $pin"
        }
        move_pin $iterm [map_net $spec]
    }
    $inst setDoNotTouch 1
    incr used
}
foreach {spec net_name} $spare_map_moves {
    set iterm [start_pin $spec]
    if {[[$iterm getInst] isDoNotTouch]} {
        error "metal fix: $spec is on a dont_touch cell"
    }
    move_pin $iterm [map_net $net_name]
}

# every net that a new net must not stay without: a driver and a load
foreach name [dict keys $new_nets] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "metal fix: new net $name has $drivers drivers and $loads loads"
    }
}

# Each used spare flop joins the chain whose scan_out its QN reaches through the chain's flops,
# buffers and lockup latches, and that chain's segment grows by one. A QN net also drives
# functional buffers, so the search follows buffers only as far as they lead to a scan input.
proc scan_next {net depth} {
    foreach port [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
            return [list port $chain]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [[[$iterm getInst] findITerm QN] getNet]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|DLL)} [[[$iterm getInst] getMaster] getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [llength [set found [scan_next [$out getNet] [expr {$depth - 1}]]]]} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc chain_of {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set step 0} {$step < 5000} {incr step} {
        set found [scan_next $net 6]
        if {![llength $found]} {
            error "metal fix: the chain after [$inst getName] ends on [$net getName]"
        }
        lassign $found kind value
        if {$kind eq "port"} {
            return $value
        }
        set net $value
    }
    error "metal fix: no scan_out after [$inst getName]"
}

set chains {}
foreach line [split [string trim [read [set file [open $env(START_CHAINS)]]]] \n] {
    lassign $line word chain - partition - count
    dict set chains $chain [list $partition $count]
}
close $file
foreach {spare function pins} $spare_map {
    set inst [$block findInst $spare]
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $pins SI]} {
        set chain [chain_of $inst]
        lassign [dict get $chains $chain] partition count
        dict set chains $chain [list $partition [expr {$count + 1}]]
        puts "metal fix: $spare joins chain $chain"
    }
}
set file [open $reports/scan_chains.txt w]
dict for {chain entry} $chains {
    puts $file "chain $chain partition [lindex $entry 0] top_flops [lindex $entry 1]"
}
close $file

# The changed nets lose their wires and are routed again; every other wire stays as it is.
set plan [open $reports/metal_plan.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $plan [format "%s %s" $name [expr {[dict exists $new_nets $name] ? "new" : "rewired"}]]
}
close $plan
puts "metal fix: $used spares used, [expr {[llength $spare_map_moves] / 2}] pins of the start moved, [dict size $changed] nets to route\
([dict size $new_nets] new)"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/metal_drc.rpt -verbose 0
check_placement

write_db $build/metal.odb
write_def $build/metal.def
write_verilog $build/metal.v

# timing on extracted wires at both corners, through the new nets
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/metal.spef
read_spef $build/metal.spef
report_worst_slack -max > $reports/metal_worst.txt
report_worst_slack -min >> $reports/metal_worst.txt
foreach corner $corners {
    set path_delay [dict get {slow max fast min typical max} $corner]
    set file $reports/metal_paths_$corner.txt
    close [open $file w]
    foreach name [lsort [dict keys $new_nets]] {
        report_checks -path_delay $path_delay -scenes $corner -through [get_nets $name] -format full -digits 1 >> $file
    }
}
