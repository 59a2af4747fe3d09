set eco_database $env(ECO_START)
source flow/eco/session.tcl
set db [ord::get_db]
source [file rootname $env(ECO_PLAN)].tcl
set prefix [dict get $plan prefix]

# start state, for the report and for locking
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# The pins of each net at the start. A net that only gains pins keeps its wires, which detailed
# routing extends; a net that loses a pin is routed anew. Routing follows every edit from here on.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

proc is_sequential {inst} {
    regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|alpm_partition)} [[$inst getMaster] getName]
}

# A register keeps its name from the patched netlist. The database holds the routed top's names with
# their brackets escaped, as its DEF and parasitics give them; a new name is escaped alike, since
# with bare brackets the parasitics of every net on a new register went unmatched at sign-off.
proc eco_name {name} {
    global prefix
    if {[string match {_*_} $name]} {
        return "$prefix[string trim $name _]"
    }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# new cells: flip-flops as their scan twins, gates as synthesized
set created {}
dict for {name item} [dict get $plan instances] {
    set master [dict get $item master]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> drive flavor]} {
        set master SDFH${drive}_ASAP7_75t_$flavor
    }
    # A new gate drives its twelve flip-flops with no tree behind it: synthesis's ICGx1 gave them a
    # clock slew of 120 ps at TT, against sign-off's 60.
    if {[regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(.*)$} $master -> dc flavor]} {
        set master ICGx4_ASAP7_75t_$flavor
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
    set candidates {}
    foreach other [$block getInsts] {
        if {![string match $pattern [[$other getMaster] getName]] || [regexp $exclude [$other getName]]
            || [dict exists $skip [$other getName]] || [dict exists $created [$other getName]]} {
            continue
        }
        if {[$other getPlacementStatus] eq "NONE"} {
            continue
        }
        lappend candidates $other
    }
    lindex [closest {*}[$inst getLocation] $candidates] 0
}

# the candidate nearest to a point, by Manhattan distance, and its distance; the first of equals
proc closest {x y candidates} {
    set best ""
    set best_distance 1e18
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# A new gate takes its clock from the net that clocks the nearest gate of the core's own logic,
# which the tree balanced with a gate's delay included. Its test enable and the new scan flip-flops'
# enable come from the same places as their neighbours'.
set core_only {^(u_mgmt_link|u_partition_|scan_lockup|u_lookup_count|u_hit_count)}
set gate_enables {}
foreach item $late_pins {
    lassign $item inst pin port
    switch -- "$pin $port" {
        "CLK core_clk" {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set peer [nearest $inst ICG* $core_only]
            } else {
                # A new flip-flop clocked from the tree takes the leaf of the nearest core flip-flop
                # that the tree clocks directly: on a gate's input net, which may run far, the
                # first layout gave two of them 133 ps of clock slew at TT against 60.
                set skip {}
                while 1 {
                    set peer [nearest $inst SDFH* $core_only $skip]
                    if {$peer eq ""} {
                        error "eco: no flip-flop of the tree near [$inst getName]"
                    }
                    set gated 0
                    foreach iterm [[[$peer findITerm CLK] getNet] getITerms] {
                        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                            set gated 1
                        }
                    }
                    if {!$gated} {
                        break
                    }
                    dict set skip [$peer getName] 1
                }
            }
        }
        "SE scan_en" {
            # a new gate's test enable comes from its unit's enable buffer, once the units are
            # stitched
            lappend gate_enables $inst
            continue
        }
        default {
            error "eco: [$inst getName]/$pin reads port $port, which the ECO does not join"
        }
    }
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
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
                    return [list end {} {}]
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    return [list flop [[$inst findITerm QN] getNet] $inst]
                } elseif {[string match {scan_in*} $pin] && $master eq "alpm_partition"} {
                    return [list [string index [$inst getName] end] [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet] $inst]
                } elseif {$pin eq "D" && [string match DLL* $master]} {
                    return [list latch [[$inst findITerm Q] getNet] $inst]
                } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                    lappend buffers [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $buffers
    }
    error "eco: chain $chain ends at [$net getName]"
}

# Returns the chain's partition (none for a chain of the top alone) and its count of the top's
# flip-flops, and records the chain of each of those flip-flops in chain_of.
proc trace_chain {chain} {
    global block chain_of
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set partition none
    for {set steps 0} {$steps < 100000} {incr steps} {
        lassign [chain_step $net $chain] kind next inst
        switch -- $kind {
            end {
                return [list $partition $flops]
            }
            flop {
                incr flops
                dict set chain_of [$inst getName] $chain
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

set chain_count 9
set chain_of {}
set core_chains {}
set start_length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] partition flops
    dict set start_length $chain $flops
    # chains 0 to 7 run through a partition and hold core_clk flip-flops; chain 8 is mgmt_clk's
    if {$partition ne "none"} {
        lappend core_chains $chain
    }
}

# The new scan flip-flops go into the core's chains in groups, one group for each clock gate (the
# flip-flops of one slice) and one for the flip-flops clocked from the tree. Each group goes after
# the nearest core flip-flop that feeds another core scan flip-flop directly, outside a
# synchronizer, on a chain with room left: every chain takes at most its share of the new
# flip-flops, rounded up (or the largest group, if that is more), so that the chains stay within a
# group of each other.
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
set new_flops 0
dict for {name inst} $created {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set group [expr {$driver ne "" && [dict exists $created $driver] ? $driver : [lindex [split $name .] 0]}]
    dict lappend groups $group $inst
    incr new_flops
}
# A slice's count and snapshot groups form one unit, stitched one after the other behind one
# anchor, so that a chain takes one unit: eight entries from the tree into gated flip-flops in place
# of sixteen.
proc by_place {flops} {
    lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ay == $by ? $ax - $bx : $ay - $by}
    }}} $flops
}
set units {}
foreach group [lsort [dict keys $groups]] {
    regsub {\.u_(count|snapshot)_gate\.u_cell$} $group {} unit
    foreach flop [by_place [dict get $groups $group]] {
        dict lappend units $unit $flop
    }
}
set groups $units
set share [expr {($new_flops + [llength $core_chains] - 1) / [llength $core_chains]}]
set largest 0
dict for {group flops} $groups {
    set largest [expr {max($largest, [llength $flops])}]
}
set room [expr {max($share, $largest)}]
set added {}
foreach chain $core_chains {
    dict set added $chain 0
}

proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A flip-flop is clocked through a clock gate or from the tree alone; the stitch report gives both,
# since a gated group behind an ungated anchor gets its clock a gate's delay later and may need hold
# buffers on its first scan input. Few of the core's gated flip-flops can serve as anchors, so the
# anchor's clock is not chosen.
proc clock_kind {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return gate
        }
    }
    return tree
}

# anchors: the top's flip-flops on the core's chains whose output feeds a core scan flip-flop directly
set sync_pattern {^(u_mgmt_link|u_partition_)|sync|stages}
set anchors {}
set anchor_kind {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $created $name]
        || ![dict exists $chain_of $name] || [lsearch $core_chains [dict get $chain_of $name]] < 0
        || [regexp $sync_pattern $name]} {
        continue
    }
    # The unit's last flip-flop feeds the anchor's successor, which must be clocked from the tree:
    # behind a gate of its own, its clock comes late and the new scan path needs hold buffers.
    set next [scan_successor $inst]
    if {$next eq "" || [regexp $sync_pattern [[$next getInst] getName]] || [clock_kind [$next getInst]] ne "tree"} {
        continue
    }
    lappend anchors $inst
    dict set anchor_kind $name [clock_kind $inst]
}

# larger groups first, then by name, so that the result does not depend on dictionary order
set order [lsort -command {apply {{a b} {
    global groups
    set size [expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}]
    expr {$size != 0 ? $size : [string compare $a $b]}
}}} [dict keys $groups]]

set used {}
set stitched {}
set lockups 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set enable_buffers 0
set enable_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach group $order {
    set flops [dict get $groups $group]
    lassign [centre_of $flops] cx cy
    set kind [clock_kind [lindex $flops 0]]
    set free [lmap candidate $anchors {
        set chain [dict get $chain_of [$candidate getName]]
        expr {[dict exists $used [$candidate getName]] || [dict get $added $chain] + [llength $flops] > $room
            ? [continue] : $candidate}
    }]
    lassign [closest $cx $cy $free] anchor best
    if {$anchor eq ""} {
        error "eco: no chain has room for $group"
    }
    set chain [dict get $chain_of [$anchor getName]]
    dict set used [$anchor getName] 1
    dict incr added $chain [llength $flops]

    # The unit shifts with its anchor's enable. A gated unit's 24 flip-flops and two gates take it
    # through a buffer of their own: hung on the anchor's enable net, they left its slew at 474 ps
    # against the limit of 320.
    set enable [[$anchor findITerm SE] getNet]
    dict set touched [$enable getName] 1
    set gates {}
    foreach flop $flops {
        foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
            set gate [$iterm getInst]
            if {[$iterm isOutputSignal] && [lsearch -exact $gate_enables $gate] >= 0} {
                dict set gates [$gate getName] $gate
            }
        }
    }
    if {[llength $flops] > 1} {
        set buffer [odb::dbInst_create $block $enable_master "${prefix}scan_enable_$enable_buffers"]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable
        set enable [odb::dbNet_create $block "${prefix}scan_enable_net_$enable_buffers"]
        [$buffer findITerm Y] connect $enable
        incr enable_buffers
    }
    dict for {name gate} $gates {
        [$gate findITerm SE] connect $enable
        set gate_enables [lsearch -all -inline -not -exact $gate_enables $gate]
    }
    set next [scan_successor $anchor]
    set tail_net [$next getNet]
    $next disconnect
    set previous $tail_net

    # A gated unit behind an ungated anchor gets its clock a gate's delay after the anchor's, and
    # took three to five hold buffers at its first scan input. A lockup latch on the anchor's clock,
    # open while that clock is low, passes the anchor's bit half a cycle later instead, as the
    # latches where the chains leave the partitions do. (On the unit's gated clock, the latch closes
    # a gate's delay late and needs the same hold buffers.)
    set lockup ""
    if {$kind eq "gate" && [dict get $anchor_kind [$anchor getName]] eq "tree"} {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_stats_$lockups"]
        incr lockups
        set first [lindex $flops 0]
        lassign [$first getLocation] fx fy
        $lockup setLocation $fx $fy
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $previous
        set anchor_clock [[$anchor findITerm CLK] getNet]
        [$lockup findITerm CLK] connect $anchor_clock
        dict set touched [$anchor_clock getName] 1
        set previous [odb::dbNet_create $block "${prefix}scan_lockup_$lockups"]
        [$lockup findITerm Q] connect $previous
    }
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
    set latch [expr {$lockup eq "" ? "none" : [$lockup getName]}]
    lappend stitched [list $group [llength $flops] $kind $chain [$anchor getName] [dict get $anchor_kind [$anchor getName]] $latch [[$next getInst] getName]]
    puts [format "eco: %s, %d flip-flops (%s clock), chain %d after %s (%s clock), lockup %s, %.1f um away" $group [llength $flops] \
        $kind $chain [$anchor getName] [dict get $anchor_kind [$anchor getName]] $latch [expr {$best / 1000.0}]]
}

if {[llength $gate_enables]} {
    error "eco: [llength $gate_enables] new gates belong to no stitched unit: [lmap gate $gate_enables {$gate getName}]"
}

set chain_report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] partition flops
    set expected [expr {[dict get $start_length $chain] + ([dict exists $added $chain] ? [dict get $added $chain] : 0)}]
    if {$flops != $expected} {
        error "eco: chain $chain holds $flops of the top's flip-flops, not $expected"
    }
    puts $chain_report "chain $chain partition $partition top_flops $flops"
}
close $chain_report
set stitch_report [open $reports/scan_stitch.txt w]
puts $stitch_report "# unit, flip-flops, their clock, chain, after, its clock, lockup latch, before"
foreach item $stitched {
    puts $stitch_report $item
}
close $stitch_report

# The start cells keep their masters and places; new cells are sized and buffered, and hold is
# repaired on the new and changed paths alone. Setup is repaired here, on estimated wires, with a
# margin: in the first layout the counters' carry paths lost 49 ps from these estimates to the
# routed wires. The routed stage after this one repairs what is left on extracted wires.
set stats_setup_margin 50
set stats_hold_margin 0
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend start_insts $inst
        set_dont_touch [$inst getName]
    }
}

# Repairs buffer only the nets that the ECO routes anyway: the new cells' nets and the nets whose
# pins it changed. In the first layouts, hold padding on release 1.0's own paths and slew buffers on
# its nets added some 30 nets to those routed again.
proc eco_nets {} {
    global block start_cells touched
    set nets $touched
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return $nets
}
set kept_nets {}
set ours [eco_nets]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $ours [$net getName]]} {
        lappend kept_nets $net
    }
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "eco: [llength $kept_nets] nets of the start kept from repairs"
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
repair_design
repair_timing -hold -hold_margin $stats_hold_margin
repair_timing -setup -setup_margin $stats_setup_margin -skip_buffering
foreach net $kept_nets {
    $net setDoNotTouch 0
}
detailed_placement
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# the start cells that the ECO removed, and the cells that it added, repairs included
set removed_file [open $eco/removed_cells.txt w]
foreach name [lsort $removed] {
    puts $removed_file $name
}
close $removed_file
set new_file [open $eco/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        puts $new_file [$inst getName]
    }
}
close $new_file

# new nets, nets whose pins changed, and nets of new cells are routed again
set touched [eco_nets]
set rerouted 0
set extended 0
set rerouted_file [open $eco/rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set lost 1
    if {[dict exists $start_pins $name]} {
        set now [net_pins $net]
        set lost [expr {[llength [lmap pin [dict get $start_pins $name] {expr {$pin in $now ? [continue] : $pin}}]] > 0}]
    }
    if {[$net getWire] ne "NULL"} {
        if {$lost} {
            odb::dbWire_destroy [$net getWire]
        } else {
            incr extended
        }
    }
    puts $rerouted_file $name
    incr rerouted
}
close $rerouted_file
puts "eco: $rerouted nets routed again, $extended of them from their start wires"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/stats_route_drc.rpt -verbose 0

foreach inst $start_insts {
    $inst setDoNotTouch 0
}
write_db $eco/stats_route.odb
