set scope $env(SCOPE)
set mode $env(MODE)
set top_run $env(TOP_RUN)
set partition_run $env(PARTITION_RUN)
set views $env(PARTITION_VIEWS)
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

file mkdir $reports
set top_netlist [input $top_run/layout/final.v]
set partition_netlist [input $partition_run/layout/final.v]
dict for {corner name} $spef_names {
    input $top_run/parasitics/$name.spef
    input $partition_run/parasitics/$name.spef
}

# cells and memories, and at the top alone the partition's own abstract and timing view at each corner
read_lef $env(TECH_LEF)
set lefs [concat $env(CELL_LEFS) $env(MEMORY_LEFS)]
if {$scope eq "top"} {
    lappend lefs [input $views/alpm_partition.lef]
}
foreach lef $lefs {
    read_lef $lef
}
define_corners {*}[dict keys $spef_names]
foreach corner [dict keys $spef_names] {
    set libs [concat $env([dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS} $corner]) $env(MEMORY_LIBS)]
    if {$scope eq "top"} {
        lappend libs [input $views/alpm_partition_$corner.lib]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# the design of the scope: the flat top with its four partitions' netlists, the top with their
# views, or one partition alone
switch $scope {
    flat {
        read_verilog $partition_netlist
        read_verilog $top_netlist
        link_design -hier alpm_top
        dict for {corner name} $spef_names {
            read_spef -corner $corner $top_run/parasitics/$name.spef
            foreach instance $partitions {
                read_spef -corner $corner -path $instance $partition_run/parasitics/$name.spef
            }
        }
        set sdc constraints/alpm_top_$mode.sdc
    }
    top - partition {
        set design alpm_$scope
        set run [dict get [list top $top_run partition $partition_run] $scope]
        read_verilog $run/layout/final.v
        link_design $design
        dict for {corner name} $spef_names {
            read_spef -corner $corner $run/parasitics/$name.spef
        }
        set sdc constraints/${design}_$mode.sdc
        if {$scope eq "partition" && [info exists env(PARTITION_SDC_PREFIX)]} {
            set sdc $env(PARTITION_SDC_PREFIX)_$mode.sdc
        }
    }
    default {
        puts "flat_timing: no scope $scope FAIL"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc [input $sdc]

# The partition's macros have a typical view only, which its own constraints derate by 10%. The
# top's constraints name the index macros alone, so the flat design gives the same derate to the
# partition's other macros.
if {$scope eq "flat" && [info exists env(PARTITION_MACROS)]} {
    foreach macro $env(PARTITION_MACROS) {
        set cells [get_lib_cells -quiet */$macro]
        if {![llength $cells]} {
            puts "flat_timing: no view of the partition's macro $macro FAIL"
            exit 1
        }
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}
set_propagated_clock [all_clocks]

# worst slack of each path group in a report
proc group_worst {path} {
    set text [read [set channel [open [input $path]]]]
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

# worst core_clk slack between the given registers, or an empty string where no path runs
proc worst_between {report from to args} {
    report_checks -from $from -to $to {*}$args -group_path_count 1 -format full_clock_expanded -digits 1 > $report
    set groups [group_worst $report]
    expr {[dict exists $groups core_clk] ? [dict get $groups core_clk] : ""}
}

proc minimum {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# The levels are compared on core_clk paths from register to register. A port's path is timed
# against a budget from a reference register, which the top picks among its own registers and flat
# timing among every register of the chip, so ports would differ for a reason other than the tree.
# The top's registers include the partitions and the index macros, seen through their views.
set registers [all_registers]
set inner {}
set outer {}
foreach register $registers {
    if {[regexp {^u_partition_[0-3]/} [get_full_name $register]]} {
        lappend inner $register
    } else {
        lappend outer $register
    }
}
# A partition's view folds the clock gating checks behind its input pins into their setup and hold
# arcs, so flat timing counts the partitions' clock gates among the ends of the paths into them.
set inner_ends $inner
if {$scope eq "flat"} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        if {[regexp {^u_partition_[0-3]/} [get_full_name $gate]]} {
            lappend inner_ends $gate
        }
    }
}
if {$scope eq "top"} {
    set blocks [get_cells -filter "ref_name == alpm_partition" *]
    if {[llength $blocks] != 4} {
        puts "flat_timing: the top holds [llength $blocks] partitions, not 4 FAIL"
        exit 1
    }
    set own $outer
    lappend outer {*}$blocks
}

# Each partition's pins are also compared a bus at a time, so that a view wrong at pins whose paths
# keep more slack than the worst boundary path is seen as well.
set input_buses {lookup_* update_*}
set output_buses {match_* readback_*}
proc worst_through {report arguments options} {
    report_checks {*}$arguments {*}$options -group_path_count 1 -format full_clock_expanded -digits 1 > $report
    set groups [group_worst $report]
    expr {[dict exists $groups core_clk] ? [dict get $groups core_clk] : ""}
}
proc bus_figures {channel scope check corner base options} {
    global partitions input_buses output_buses outer own
    foreach partition $partitions {
        foreach bus [concat $input_buses $output_buses] {
            set pins [get_pins $partition/$bus]
            set name [string map {* {}} $bus]
            if {$bus in $input_buses} {
                set arguments [expr {$scope eq "top" ? [list -from $own -to $pins] : [list -from $outer -through $pins]}]
            } else {
                set arguments [list -through $pins -to [expr {$scope eq "top" ? $own : $outer}]]
            }
            set worst [worst_through ${base}_${partition}_$name.txt $arguments $options]
            puts $channel [list $check $corner $partition/$bus $worst]
        }
    }
}

set failed 0
set figures [open $reports/figures_${scope}_$mode.txt w]
dict for {corner name} $spef_names {
    foreach {check delay} {setup max hold min} {
        set base $reports/${scope}_${mode}_${corner}_$check
        set options [list -path_delay $delay -scenes $corner]
        switch $scope {
            flat {
                # every path group must be met
                report_checks {*}$options -group_path_count 3 -format full_clock_expanded -digits 1 > $base.txt
                set groups [group_worst $base.txt]
                if {![dict size $groups]} {
                    puts "flat_timing: $check $mode $corner no path found FAIL"
                    exit 1
                }
                set worst [tcl::mathfunc::min {*}[dict values $groups]]
                if {$worst < 0} {
                    set failed 1
                }
                puts [format "flat_timing: %s %s %s worst slack %.1f ps over every path group %s" \
                    $check $mode $corner $worst [expr {$worst < 0 ? "FAIL" : "PASS"}]]
                set into [worst_between ${base}_into.txt $outer $inner_ends {*}$options]
                set out_of [worst_between ${base}_out_of.txt $inner $outer {*}$options]
                set top [minimum [list [worst_between ${base}_top.txt $outer $outer {*}$options] $into $out_of]]
                puts $figures [list $check $corner top $top]
                puts $figures [list $check $corner into $into]
                puts $figures [list $check $corner out_of $out_of]
                puts $figures [list $check $corner partition [worst_between ${base}_inside.txt $inner $inner {*}$options]]
                bus_figures $figures $scope $check $corner $base $options
            }
            top {
                # The paths into and out of the partitions are also compared alone, since the top's
                # worst path may lie elsewhere and hide a view that is wrong at its pins.
                puts $figures [list $check $corner top [worst_between $base.txt $outer $outer {*}$options]]
                puts $figures [list $check $corner into [worst_between ${base}_into.txt $own $blocks {*}$options]]
                puts $figures [list $check $corner out_of [worst_between ${base}_out_of.txt $blocks $own {*}$options]]
                bus_figures $figures $scope $check $corner $base $options
            }
            partition {
                puts $figures [list $check $corner partition [worst_between $base.txt $registers $registers {*}$options]]
            }
        }
    }
}
close $figures

# Flat timing, run last, sets its figures against each level's, within the clock-tree check's 10 ps.
if {$scope eq "flat"} {
    set levels {}
    foreach level {top partition} {
        set channel [open [input $reports/figures_${level}_$mode.txt]]
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line check corner kind value
            dict set levels $check,$corner,$kind $value
        }
        close $channel
    }
    set channel [open $reports/figures_flat_$mode.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line check corner kind flat
        if {![dict exists $levels $check,$corner,$kind]} {
            puts "flat_timing: the $kind alone gives no $check figure at $mode $corner FAIL"
            set failed 1
            continue
        }
        set alone [dict get $levels $check,$corner,$kind]
        if {$flat eq "" || $alone eq ""} {
            puts "flat_timing: $check $mode $corner $kind no register path, flat '$flat', alone '$alone' FAIL"
            set failed 1
            continue
        }
        set difference [expr {$flat - $alone}]
        set pass [expr {abs($difference) <= $agreement_limit}]
        if {!$pass} {
            set failed 1
        }
        set what [expr {[string match */* $kind] ? "through $kind" : "$kind registers"}]
        puts [format "flat_timing: %s %s %s %s %.1f ps flat, %.1f ps alone, difference %+.1f ps (limit %.0f) %s" \
            $check $mode $corner $what $flat $alone $difference $agreement_limit [expr {$pass ? "PASS" : "FAIL"}]]
    }
    close $channel
}
exit $failed
