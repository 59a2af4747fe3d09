source flow/common/corners.tcl

read_db $build/spares.odb
read_sdc $env(SDC_FUNC)
source $env(SETRC)
set_dont_use [concat $env(PNR_DONT_USE) *_ASAP7_75t_SL]

set block [ord::get_db_block]
set reports $build/reports

# Outputs that a gate drives (cfg_tready) get a buffer too, and the port nets keep their names.
set clock_ports {core_clk mgmt_clk}
set port_buffer_gate_outputs 1
set port_buffer_rename_net 0
source flow/common/port_buffers.tcl

# The nets behind the new port buffers reach across the die (scan_mode to all four partitions). The
# timer gives a net held by case analysis no slew, so the test controls are released for this repair;
# the constraints are read again once the tree is built.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

# The partitions and the index macros leave the clock net, so that the tree builder balances
# the top's registers alone; each gets a tap of the trunk below.
set clock_net [$block findNet core_clk]
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "alpm_partition"} {
        set iterm [$inst findITerm core_clk]
        lappend partitions $inst
    } else {
        set iterm [$inst findITerm clk]
        lappend macros $inst
    }
    if {[$iterm getNet] ne $clock_net} {
        error "cts: [$inst getName] is not on core_clk"
    }
    $iterm disconnect
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# register trees of both clocks
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/common/clock_tree.tcl

# Leaf buffers are raised for their clock pins' slew. The tree builder sizes a leaf on its own wire
# estimate, which left a BUFx8 on the response FIFO's sixteen word gates at 78 ps at SS once routed,
# against the limit of 60, so a leaf whose pins read over 35 ps on this estimate takes the next size.
proc leaf_slew {inst} {
    set slew 0.0
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    return $slew
}
foreach size {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
    estimate_parasitics -placement
    foreach inst [get_cells clkbuf_leaf_*] {
        if {[leaf_slew $inst] > 35.0 && [get_property $inst ref_name] ne $size} {
            set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
            puts "cts: [get_full_name $inst] [get_property $inst ref_name] to $size, [format %.1f [leaf_slew $inst]] ps"
            $db_inst swapMaster [[ord::get_db] findMaster $size]
        }
    }
}

# Trunk. The root stands at the clock pin, by the L's inner corner; a tap buffer stands beside each
# partition's clock pin, one above the index macros and one at the head of the register tree.
proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
proc new_buffer {block master name input output x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_at $inst $x $y
    return $inst
}
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set register_roots [lmap iterm [$clock_net getITerms] {set iterm}]
set trunk [odb::dbNet_create $block clock_trunk]
foreach iterm $register_roots {
    $iterm disconnect
}
set offset [ord::microns_to_dbu 2.0]
set trunk_x [expr {$port_x - 4 * $offset}]
set trunk_y [expr {$port_y + $offset}]
new_buffer $block BUFx16f_ASAP7_75t_R clock_trunk_root $clock_net $trunk $trunk_x $trunk_y

# Each tap has a branch of its own from the root, repeated every 40 um, which keeps the slew at the
# taps near that of the tree below them.
set repeat [ord::microns_to_dbu 40.0]
proc trunk_branch {name x y} {
    global block trunk trunk_x trunk_y repeat
    set stages [expr {int((abs($x - $trunk_x) + abs($y - $trunk_y)) / $repeat)}]
    set net $trunk
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / ($stages + 1)}]
        set next [odb::dbNet_create $block "clock_trunk_${name}_${stage}_out"]
        new_buffer $block BUFx12_ASAP7_75t_R "clock_trunk_${name}_$stage" $net $next \
            [expr {$trunk_x + $share * ($x - $trunk_x)}] [expr {$trunk_y + $share * ($y - $trunk_y)}]
        set net $next
    }
    return $net
}

# partition taps, just outside each partition beside its clock pin
set tap_pins {}
foreach partition $partitions {
    set name [$partition getName]
    set iterm [$partition findITerm core_clk]
    lassign [$iterm getAvgXY] found x y
    set box [$partition getBBox]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 3 * $offset : [$box xMax] + $offset}]
    set net [odb::dbNet_create $block "clock_tap_${name}_out"]
    $iterm connect $net
    new_buffer $block BUFx8_ASAP7_75t_R "clock_tap_$name" [trunk_branch $name $x $y] $net $x $y
    dict set tap_pins $name "$name/core_clk"
}

# index macro tap, above the macro row between the two pairs, level with their clock pins near the top
set xs {}
set top {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend top [$box yMax]
}
set macro_net [odb::dbNet_create $block clock_tap_macros_out]
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathfunc::max {*}$top] + $offset}]
new_buffer $block BUFx12_ASAP7_75t_R clock_tap_macros [trunk_branch macros $x $y] $macro_net $x $y

# register tap, at the register tree's root
set register_net [odb::dbNet_create $block clock_tap_registers_out]
set root_x 0
set root_y 0
foreach iterm $register_roots {
    $iterm connect $register_net
    lassign [$iterm getAvgXY] found x y
    incr root_x $x
    incr root_y $y
}
set root_x [expr {$root_x / [llength $register_roots]}]
set root_y [expr {$root_y / [llength $register_roots]}]
set root_y [expr {$root_y + $offset}]
new_buffer $block BUFx8_ASAP7_75t_R clock_tap_registers [trunk_branch registers $root_x $root_y] $register_net $root_x $root_y
puts "cts: trunk with [llength $partitions] partition taps, [llength $macros] macros on one tap, [llength $register_roots] register roots"

# Each macro hangs on the macro tap through buffers of its own beside its clock pin.
foreach macro $macros {
    [$macro findITerm clk] connect $macro_net
}

source $env(STAGES)/clock_taps.tcl

# The register tap first gets buffers until the top's registers are no earlier than the latest
# partition's at the slow corner. Each partition and macro then gets buffers for as long as one more
# brings it nearer the registers at both corners, by the delay that its last buffer added.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
set buffer BUFx4_ASAP7_75t_R

proc add_delay {head location name measure} {
    global buffer
    set errors [{*}$measure]
    set delays [lmap corner $::corners {dict get {slow 22.0 typical 15.0 fast 11.0} $corner}]
    set added 0
    while {$added < 12} {
        set next [lmap error $errors delay $delays {expr {$error + $delay}}]
        if {[worst $next] >= [worst $errors]} {
            break
        }
        set inst [insert_buffer -buffer_cell $buffer -load_pins $head -location $location -buffer_name $name -net_name $name]
        set head [get_pins [get_full_name $inst]/A]
        detailed_placement
        estimate_parasitics -placement
        set previous $errors
        set errors [{*}$measure]
        set delays [lmap error $errors before $previous {expr {$error - $before}}]
        incr added
    }
    return [list $added $errors $head]
}

set latest 0.0
foreach {name pin} $tap_pins {
    set latest [expr {max($latest, [partition_arrival $pin slow])}]
}
set head [get_pins clock_tap_registers/A]
set registers [mean_clock_arrival core_clk slow]
set added 0
lassign [[$block findInst clock_tap_registers] getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
while {$registers < $latest && $added < 12} {
    set inst [insert_buffer -buffer_cell $buffer -load_pins $head -location $location \
        -buffer_name clock_delay_registers -net_name clock_delay_registers]
    set head [get_pins [get_full_name $inst]/A]
    detailed_placement
    estimate_parasitics -placement
    set registers [mean_clock_arrival core_clk slow]
    incr added
}
puts [format "cts: registers at %.1f ps through %d delay buffers, latest partition at %.1f ps (slow)" $registers $added $latest]

foreach {name pin} $tap_pins {
    lassign [[$block findInst clock_tap_$name] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lassign [add_delay [get_pins $pin] $location clock_delay_$name [list partition_errors $pin]] added errors
    puts "cts: $name through $added delay buffers, [join [lmap corner $corners error $errors {format {%s %+.1f ps} $corner $error}] {, }] against the registers"
}

# Every macro first gets one buffer, so that the tap's load is final before any arrival is read.
set macro_heads {}
foreach macro $macros {
    set name [$macro getName]
    lassign [[$macro findITerm clk] getAvgXY] found x y
    set box [$macro getBBox]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 3 * $offset : [$box xMax] + $offset}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set head [insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/clk] -location $location \
        -buffer_name macro_clock -net_name macro_clock]
    dict set macro_heads $name [list [get_pins [get_full_name $head]/A] $location]
}
detailed_placement
estimate_parasitics -placement
dict for {name entry} $macro_heads {
    lassign $entry head location
    lassign [add_delay $head $location macro_clock [list macro_errors $name/clk]] added errors
    puts "cts: $name/clk through [expr {$added + 1}] buffers, [join [lmap corner $corners error $errors {format {%s %+.1f ps} $corner $error}] {, }] against the registers"
}

# A clock the tree builder left without a buffer gets one at its port.
foreach name {core_clk mgmt_clk} {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -inline -not -glob $loads BUF*]]} {
        lassign [[$block findBTerm $name] getFirstPinLocation] found x y
        insert_buffer -net [get_nets $name] -buffer_cell BUFx12_ASAP7_75t_R -location \
            [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_root -net_name ${name}_root
        puts "cts: $name had no tree, root buffer added"
    }
}

# port budgets and derates again, now against the built tree
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
source $env(STAGES)/budgets.tcl

report_clock_skew > $reports/cts_skew_before_repair.txt
report_worst_slack -max > $reports/cts_worst_before_repair.txt
report_worst_slack -min >> $reports/cts_worst_before_repair.txt

# Setup at the slow corner, hold at both. Setup repair works with RVT and LVT first, and only what
# they leave short takes SLVT. Hold buffers stay on the slower flavors.
repair_timing -setup -setup_margin 20
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 20
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 8

detailed_placement
check_placement
estimate_parasitics -placement

# tree per tap: partitions by their pin and view, macros by their pin, registers by the tree
proc tap_report {corner} {
    upvar tap_pins tap_pins macros macros
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
        if {![string match *.u_macro/clk [get_full_name $pin]]} {
            lappend times $time
        }
    }
    set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lines [list [format "%s corner, %d top registers from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $registers \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
    foreach tap [concat clock_trunk_root/A [lmap name [dict keys $tap_pins] {set name clock_tap_$name/A}] \
            clock_tap_macros/A clock_tap_registers/A] {
        lappend lines [format "  %-24s input %6.1f ps, slew %5.1f ps" [lindex [split $tap /] 0] \
            [rise_arrival $tap $corner] [rise_slew $tap $corner]]
    }
    foreach {name pin} $tap_pins {
        set slew [rise_slew $pin $corner]
        set arrival [rise_arrival $pin $corner]
        set latency [partition_latency $corner $slew]
        lappend lines [format "  %-16s pin %6.1f ps, slew %5.1f ps, inside %6.1f ps, registers %6.1f ps, against the top %+6.1f ps" \
            $name $arrival $slew $latency [expr {$arrival + $latency}] [expr {$arrival + $latency - $registers}]]
    }
    foreach macro $macros {
        set arrival [rise_arrival [$macro getName]/clk $corner]
        lappend lines [format "  %-40s clk %6.1f ps, against the top %+6.1f ps" [$macro getName] $arrival [expr {$arrival - $registers}]]
    }
    return [join $lines \n]
}
set channel [open $reports/cts_taps.txt w]
foreach corner $corners {
    puts $channel [tap_report $corner]
    puts [tap_report $corner]
}
close $channel

source flow/common/cts_reports.tcl
