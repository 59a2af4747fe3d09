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

# worst slack of each path group in a report, in the report's unit
proc group_worst {path} {
    if {![file readable $path]} {
        puts "flat_timing: input $path missing FAIL"
        exit 1
    }
    set text [read [set channel [open $path]]]
    close $channel
    set worst {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^Path Group: (.*)$} $line -> group]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $line -> slack]} {
            if {$group eq ""} {
                puts "flat_timing: $path has a slack outside a path group FAIL"
                exit 1
            }
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
        }
    }
    return $worst
}

# Every group must be met. core_clk, the one clock that crosses into the partitions, must also agree
# with the worse of the two levels' own sign-off figures. The cross-clock groups are left out of that
# comparison, since sign-off times them by its own crossing rules.
set failed 0
dict for {corner name} $spef_names {
    foreach {check delay} {setup max hold min} {
        set report $reports/flat_${mode}_${corner}_$check.txt
        report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format full_clock_expanded \
            -digits 1 > $report
        set groups [group_worst $report]
        if {![dict exists $groups core_clk]} {
            puts "flat_timing: $check $mode $corner no core_clk path found FAIL"
            set failed 1
            continue
        }
        set worst [tcl::mathfunc::min {*}[dict values $groups]]
        set flat [dict get $groups core_clk]
        set levels {}
        foreach run [list $top_run $partition_run] {
            set level_groups [group_worst $run/timing/$mode/$name/$check.rpt]
            if {![dict exists $level_groups core_clk]} {
                puts "flat_timing: $run gives no core_clk $check path at $mode $name FAIL"
                exit 1
            }
            lappend levels [expr {1000 * [dict get $level_groups core_clk]}]
        }
        set hierarchical [tcl::mathfunc::min {*}$levels]
        set difference [expr {$flat - $hierarchical}]
        set pass [expr {$worst >= 0 && abs($difference) <= $agreement_limit}]
        if {!$pass} {
            set failed 1
        }
        puts [format "flat_timing: %s %s %s worst slack %.1f ps, core_clk %.1f ps, levels %.1f ps, difference %+.1f ps (limit %.0f) %s" \
            $check $mode $corner $worst $flat $hierarchical $difference $agreement_limit [expr {$pass ? "PASS" : "FAIL"}]]
    }
}
exit $failed
