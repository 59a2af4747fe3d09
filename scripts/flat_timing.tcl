set mode $env(MODE)
set top_run $env(TOP_RUN)
set partition_run $env(PARTITION_RUN)
set reports $env(REPORTS)
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set spef_names {slow SS fast FF}
set agreement_limit 10.0

proc input {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "flat_timing: input $path missing FAIL"
        exit 1
    }
    return $path
}

set top_netlist [input $top_run/layout/final.v]
set partition_netlist [input $partition_run/layout/final.v]
set sdc [input constraints/alpm_top_$mode.sdc]
dict for {corner name} $spef_names {
    input $top_run/parasitics/$name.spef
    input $partition_run/parasitics/$name.spef
}
file mkdir $reports

# cells and memories; the partition is read as its netlist, never as its abstract
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MEMORY_LEFS)] {
    read_lef $lef
}
define_corners {*}[dict keys $spef_names]
foreach corner [dict keys $spef_names] {
    set cell_libs [dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS} $corner]
    foreach lib [concat $env($cell_libs) $env(MEMORY_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# one flat design
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier alpm_top

dict for {corner name} $spef_names {
    read_spef -corner $corner $top_run/parasitics/$name.spef
    foreach instance $partitions {
        read_spef -corner $corner -path $instance $partition_run/parasitics/$name.spef
    }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack of each path group in a report, in the report's unit, with the worst path's ends
proc group_worst {path} {
    if {![file readable $path]} {
        puts "flat_timing: input $path missing FAIL"
        exit 1
    }
    set text [read [set channel [open $path]]]
    close $channel
    set worst {}
    set group ""
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)( \((input|output) port)?} $line -> start - port]} {
            set ends [list $start [expr {$port ne ""}]]
            continue
        }
        if {[regexp {^Endpoint: (\S+)( \((input|output) port)?} $line -> end - port]} {
            lappend ends $end [expr {$port ne ""}]
            continue
        }
        if {[regexp {^Path Group: (.*)$} $line -> group]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $line -> slack]} {
            if {$group eq "" || [llength $ends] != 4} {
                puts "flat_timing: $path has a slack outside a path FAIL"
                exit 1
            }
            if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slack {*}$ends]
            }
        }
    }
    return $worst
}

# worst core_clk slack of one report_checks call, in ps, or an empty string where it finds no path
proc worst_of {report args} {
    report_checks {*}$args -group_path_count 1 -format full_clock_expanded -digits 1 > $report
    set groups [group_worst $report]
    if {![dict exists $groups core_clk]} {
        return ""
    }
    lindex [dict get $groups core_clk] 0
}

# Registers of the partitions, and the top's own registers and ports
set inner {}
set outer {}
foreach register [all_registers] {
    if {[string match u_partition_* [get_full_name $register]]} {
        lappend inner $register
    } else {
        lappend outer $register
    }
}
set outer_starts [concat $outer [all_inputs]]
set outer_ends [concat $outer [all_outputs]]

# Every group must be met. In core_clk, the one clock that crosses into the partitions, the paths
# that start or end in the top must agree with the top's own sign-off figure, which times them
# through the partition's views, and the paths inside the partitions with the partition's own,
# within the clock-tree check's 10 ps. The partition's figure is compared only where its worst path
# runs between registers, since a path at its ports is timed there against a budget, and through
# the top otherwise. The cross-clock groups are left out of the comparison, since sign-off times
# them by its own crossing rules.
set failed 0
proc compare {label flat level} {
    global agreement_limit failed
    set difference [expr {$flat - $level}]
    set pass [expr {abs($difference) <= $agreement_limit}]
    if {!$pass} {
        set failed 1
    }
    format "%s %.1f ps flat, %.1f ps alone, %+.1f ps %s" $label $flat $level $difference [expr {$pass ? "PASS" : "FAIL"}]
}

dict for {corner name} $spef_names {
    foreach {check delay} {setup max hold min} {
        set base $reports/flat_${mode}_${corner}_$check
        report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format full_clock_expanded \
            -digits 1 > $base.txt
        set groups [group_worst $base.txt]
        if {![dict size $groups]} {
            puts "flat_timing: $check $mode $corner no path found FAIL"
            set failed 1
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap entry [dict values $groups] {lindex $entry 0}]]
        set met [expr {$worst >= 0}]
        if {!$met} {
            set failed 1
        }
        set options [list -path_delay $delay -scenes $corner]
        set top_flat [worst_of ${base}_top_ends.txt {*}$options -to $outer_ends]
        set into [worst_of ${base}_into.txt {*}$options -from $outer_starts -to $inner]
        if {$into ne "" && ($top_flat eq "" || $into < $top_flat)} {
            set top_flat $into
        }
        set inside_flat [worst_of ${base}_inside.txt {*}$options -from $inner -to $inner]

        set top_groups [group_worst $top_run/timing/$mode/$name/$check.rpt]
        set partition_groups [group_worst $partition_run/timing/$mode/$name/$check.rpt]
        foreach {level groups} [list top $top_groups partition $partition_groups] {
            if {![dict exists $groups core_clk]} {
                puts "flat_timing: the $level gives no core_clk $check path at $mode $name FAIL"
                exit 1
            }
        }
        if {$top_flat eq "" || $inside_flat eq ""} {
            puts "flat_timing: $check $mode $corner no path through the top or inside the partitions FAIL"
            set failed 1
            continue
        }
        set line [format "flat_timing: %s %s %s worst slack %.1f ps %s" $check $mode $corner $worst [expr {$met ? "met" : "unmet"}]]
        append line ", " [compare top $top_flat [expr {1000 * [lindex [dict get $top_groups core_clk] 0]}]]
        lassign [dict get $partition_groups core_clk] slack start start_port end end_port
        if {$start_port || $end_port} {
            append line [format ", partition %.1f ps flat, not compared: its worst path (%s to %s) meets a port budget" \
                $inside_flat $start $end]
        } else {
            append line ", " [compare partition $inside_flat [expr {1000 * $slack}]]
        }
        puts $line
    }
}
exit $failed
