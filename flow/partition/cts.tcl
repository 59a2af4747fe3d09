source flow/common/corners.tcl

read_db $build/spares.odb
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

# port buffers, on nets renamed after their ports
set clock_ports {core_clk}
set port_buffer_gate_outputs 0
set port_buffer_rename_net 1
source flow/common/port_buffers.tcl

source flow/common/clock_tree.tcl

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

# Setup at the slow corner, hold at both. The setup margin leaves room for the top's tap spread,
# and the hold margin covers the 4 to 6 ps that flat timing at the top reads worse inside a block,
# and sign-off reading hold about 4 ps under this flow.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15

detailed_placement
check_placement
estimate_parasitics -placement

# macro clocks against their address pins
file delete $reports/cts_macro_clock.txt
foreach iterm [dict keys $macro_clocks] {
    report_checks -path_delay min -to [get_pins [[$iterm getInst] getName]/addr_in*] -format full_clock_expanded \
        >> $reports/cts_macro_clock.txt
}

source flow/common/cts_reports.tcl
