source flow/common/corners.tcl

read_db $build/place.odb
read_sdc $env(SDC_FUNC)
source $env(SETRC)
set_dont_use $env(PNR_DONT_USE)

set block [ord::get_db_block]
set reports $build/reports

# The tree builder would put the bucket macros on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the net here and join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        dict set macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# Port buffers. A port that meets logic other than a register, an input feeding an enable or an
# output whose register also feeds the core, gets a buffer of its own beside the pin.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$bterm getIoType] eq "OUTPUT" ? [$iterm isInputSignal] : ![$master isSequential]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    # The port keeps its net, whose name is the port's in the netlist, and the cells move to a new one.
    set name [$bterm getName]
    set inner [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
    set buffer [odb::dbInst_create $block $port_buffer "[string map {[ _ ] {}} $name]_port_buffer"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$net getName] ne $name && [$block findNet $name] eq "NULL"} {
        $net rename $name
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation [expr {min($x, [$core xMax] - [$port_buffer getWidth])}] [expr {max($y, [$core yMin])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "cts: port buffer on $name"
}

# register tree on M5 wires, buffers only
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -no_inverters -max_skew 20 -max_slew 50
set_propagated_clock [all_clocks]

# Nets of the ungated tree: from the clock port through the tree's buffers only, never through
# a clock gate, so that the macros stay on the free-running clock.
proc ungated_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [list [$output getNet] $inst]
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

source flow/common/clock_arrival.tcl

# Each macro joins the nearest net of the ungated tree that is early enough for it, through buffers
# of its own beside its clock pin, which are added until the pin is within half a buffer of the
# registers' mean arrival. The nearest net alone clocked one macro 80 ps after the registers, and
# the partition's timing view then gave the top a latest latency 75 ps above any register.
set ungated [ungated_nets [$block findNet core_clk]]
if {![llength $ungated]} {
    error "cts: no net of the ungated tree found"
}
estimate_parasitics -placement
set ::clock_tree_built 1
set target [mean_clock_arrival core_clk slow]
set buffer BUFx4_ASAP7_75t_R
set one_buffer 40.0
dict for {iterm old_net} $macro_clocks {
    set macro [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach pair $ungated {
        lassign $pair net driver
        if {[rise_arrival [get_pins [$driver getName]/Y] slow] > $target - $one_buffer} {
            continue
        }
        foreach load [$net getITerms] {
            lassign [$load getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    if {$best eq ""} {
        error "cts: no net of the ungated tree is early enough for $macro"
    }
    lassign $best distance net
    $iterm connect $net

    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
    set pin [get_pins $macro/clk]
    set head [insert_buffer -buffer_cell $buffer -load_pins $pin -location $location \
        -buffer_name macro_clock -net_name macro_clock]
    estimate_parasitics -placement
    set arrival [rise_arrival $pin slow]
    set stages 1
    while {$target - $arrival > 12 && $stages < 8} {
        set head [insert_buffer -buffer_cell $buffer -load_pins [get_pins [get_full_name $head]/A] \
            -location $location -buffer_name macro_clock -net_name macro_clock]
        estimate_parasitics -placement
        set arrival [rise_arrival $pin slow]
        incr stages
    }
    puts [format "cts: %s/clk from %s through %d buffers, %.1f ps against the registers' %.1f ps (slow)" \
        $macro [$net getName] $stages $arrival $target]
}

# port budgets and derates again, now against the built tree
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew_before_repair.txt
report_worst_slack -max > $reports/cts_worst_before_repair.txt
report_worst_slack -min >> $reports/cts_worst_before_repair.txt

# Setup at the slow corner, hold at both. The hold margin covers the 4 to 6 ps that flat timing
# at the top reads worse inside a block, and sign-off reading hold about 4 ps under this flow.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

detailed_placement
check_placement
estimate_parasitics -placement

# reports: tree and slack at each corner
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
file delete $reports/cts_macro_clock.txt
foreach corner $corners {
    report_clock_skew -corner $corner >> $reports/cts_skew.txt
    report_clock_latency -corner $corner >> $reports/cts_latency.txt
    puts [format "cts: %s mean register clock arrival %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
foreach iterm [dict keys $macro_clocks] {
    report_checks -path_delay min -to [get_pins [[$iterm getInst] getName]/addr_in*] -format full_clock_expanded \
        >> $reports/cts_macro_clock.txt
}
report_worst_slack -max > $reports/cts_worst.txt
report_worst_slack -min >> $reports/cts_worst.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt
report_design_area > $reports/cts_area.txt

write_db $build/cts.odb
write_def $build/cts.def
