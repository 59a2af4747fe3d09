set level $env(LEVEL)
set run $env(RUN)
set database $env(DATABASE)
set sdc $env(CLOCK_SDC)
set views $env(PARTITION_VIEWS)
set corners {slow typical fast}
set spef_names {slow SS typical TT fast FF}
set view_limit 10.0
set tap_limit 30.0
set input_budget [expr {[info exists env(INPUT_BUDGET)] ? $env(INPUT_BUDGET) : 300.0}]
set output_budget [expr {[info exists env(OUTPUT_BUDGET)] ? $env(OUTPUT_BUDGET) : 500.0}]
set judge_budgets [expr {[info exists env(JUDGE_BUDGETS)] && $env(JUDGE_BUDGETS)}]

proc input {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "check_clock_tree: input $path missing FAIL"
        exit 1
    }
    return $path
}

# clock tree delay that the partition's timing view gives at an input slew
proc view_latency {view kind slew} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set pattern [string map [list KIND $kind] {pin\("core_clk"\).*?timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
        puts "check_clock_tree: $view gives no $kind clock tree path FAIL"
        exit 1
    }
    regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*?index_1\("([^"]+)"\)}] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# earliest early and latest late arrival at the clock pins of registers and macros
proc latency_range {clock corner} {
    with_output_to_variable text {report_clock_latency -clock $clock -corner $corner -digits 2}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
        puts "check_clock_tree: no latency of $clock at $corner FAIL"
        exit 1
    }
    list $early $late
}

proc skew {clock corner} {
    with_output_to_variable text {report_clock_skew -clock $clock -corner $corner -digits 2}
    if {![regexp {([-0-9.]+) setup skew} $text -> value]} {
        puts "check_clock_tree: no skew of $clock at $corner FAIL"
        exit 1
    }
    return $value
}

proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts "check_clock_tree: no arrival of $clock at [get_full_name $pin] FAIL"
        exit 1
    }
    list $early $late
}

# latest arrival of data launched by a rising clock edge, rise or fall, or an empty string
proc late_data_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    set latest ""
    foreach {all late} [regexp -all -inline "\\($clock \\^\\) \[rf\] \[-0-9.\]+:(\[-0-9.\]+)" $text] {
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    return $latest
}

proc mid_arrival {pin clock corner} {
    lassign [arrival $pin $clock $corner] early late
    expr {($early + $late) / 2}
}

proc mean_arrival {pins clock corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [mid_arrival $pin $clock $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# clock pins of flip-flops, without macros, partitions or clock gates
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set ref [get_property [get_property $pin instance] ref_name]
        if {$ref ne "alpm_partition" && ![string match fakeram* $ref] && [get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# views: cells and memories at each corner, the partition's own timing view at the top
define_corners {*}$corners
foreach corner $corners {
    set cell_libs [dict get {slow SLOW_CELL_LIBS typical TYPICAL_CELL_LIBS fast FAST_CELL_LIBS} $corner]
    set libs [concat $env($cell_libs) $env(MEMORY_LIBS)]
    set view [input $views/alpm_partition_$corner.lib]
    if {$level eq "alpm_top"} {
        lappend libs $view
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

read_db [input $database]
foreach corner $corners {
    read_spef -corner $corner [input $run/parasitics/[dict get $spef_names $corner].spef]
}
set ::clock_tree_built 1
read_sdc [input $sdc]
set_propagated_clock [all_clocks]

set failed 0
proc verdict {pass} {
    global failed
    if {!$pass} {
        set failed 1
    }
    expr {$pass ? "PASS" : "FAIL"}
}

# The budgets are judged by make partition-budgets, and only reported by make clock-tree.
set budget_failed 0
proc budget_verdict {pass} {
    global budget_failed judge_budgets
    if {!$pass} {
        set budget_failed 1
    }
    if {!$judge_budgets} {
        return [expr {$pass ? "INFO within" : "INFO over"}]
    }
    expr {$pass ? "PASS" : "FAIL"}
}

# skew and insertion delay of every clock
set clocks [expr {$level eq "alpm_top" ? {core_clk mgmt_clk} : {core_clk}}]
foreach corner $corners {
    foreach clock $clocks {
        lassign [latency_range $clock $corner] early late
        puts [format "check_clock_tree: %s %s %s skew %.1f ps, latency at registers and macros %.1f to %.1f ps PASS" \
            $level $clock $corner [skew $clock $corner] $early $late]
    }
}

# The timing view states the earliest and latest clock arrival over every register and macro of the
# partition, from a timer without on-chip variation. The built tree is measured the same way, so a
# view written from another layout, or without its wires, shows as a difference.
unset_timing_derate
if {$level eq "alpm_partition"} {
    set slew [get_property [get_ports core_clk] slew_max_rise]
    foreach corner $corners {
        set view $views/alpm_partition_$corner.lib
        lassign [latency_range core_clk $corner] earliest latest
        foreach {kind measured} [list min $earliest max $latest] {
            set stated [view_latency $view $kind $slew]
            set difference [expr {$measured - $stated}]
            puts [format "check_clock_tree: %s %s %s insertion delay %.1f ps, view %.1f ps, difference %+.1f ps (limit %.0f) %s" \
                $level $corner $kind $measured $stated $difference $view_limit [verdict [expr {abs($difference) <= $view_limit}]]]
        }
    }
}

# Taps of core_clk at the top, without on-chip variation: each partition's clock pin plus the midpoint
# of its view's earliest and latest latency (the centre of its registers, which the tree is balanced
# to), the index macros' clock pins and the top's own flip-flops.
if {$level eq "alpm_top"} {
    set partitions [get_cells -filter "ref_name == alpm_partition" *]
    set memories [get_cells -filter "ref_name == fakeram_256x64" *]
    set flops [flop_clock_pins core_clk]
    if {[llength $partitions] != 4 || ![llength $memories] || ![llength $flops]} {
        puts "check_clock_tree: alpm_top taps incomplete, [llength $partitions] partitions,\
            [llength $memories] index macros, [llength $flops] flip-flops FAIL"
        exit 1
    }
    foreach corner $corners {
        set view $views/alpm_partition_$corner.lib
        set taps {}
        foreach partition $partitions {
            set pin [get_pins [get_full_name $partition]/core_clk]
            set slew [get_property $pin slew_max_rise]
            set inside [expr {([view_latency $view min $slew] + [view_latency $view max $slew]) / 2}]
            dict set taps [get_full_name $partition] [expr {[mid_arrival $pin core_clk $corner] + $inside}]
        }
        dict set taps index_macros [mean_arrival [get_pins -of_objects $memories -filter "is_clock"] core_clk $corner]
        dict set taps flip_flops [mean_arrival $flops core_clk $corner]
        set arrivals [dict values $taps]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        dict for {tap arrival} $taps {
            puts [format "check_clock_tree: alpm_top %s tap %s arrival %.1f ps" $corner $tap $arrival]
        }
        puts [format "check_clock_tree: alpm_top %s tap spread %.1f ps (limit %.0f) %s" \
            $corner $spread $tap_limit [verdict [expr {$spread <= $tap_limit}]]]

        # The partition's port budgets at SS, against its own registers' arrival: inputs must arrive
        # within the input budget after it, and the top must take the outputs within the output budget
        # before the next edge (Specification, Release 3.0 timing plan).
        if {$corner ne "slow"} {
            continue
        }
        set period [get_property [get_clocks core_clk] period]
        foreach partition $partitions {
            set name [get_full_name $partition]
            set tap [dict get $taps $name]
            set latest ""
            foreach pin [get_pins "$name/lookup_* $name/update_*"] {
                set late [late_data_arrival $pin core_clk $corner]
                if {$late ne "" && ($latest eq "" || $late > [lindex $latest 0])} {
                    set latest [list $late [get_full_name $pin]]
                }
            }
            set needed ""
            foreach pin [get_pins "$name/match_* $name/readback_*"] {
                set late [late_data_arrival $pin core_clk $corner]
                set slack [get_property $pin slack_max]
                if {$late eq "" || $slack eq "" || $slack > 1e20} {
                    continue
                }
                set need [expr {$tap + $period - ($late + $slack)}]
                if {$needed eq "" || $need > [lindex $needed 0]} {
                    set needed [list $need [get_full_name $pin]]
                }
            }
            if {$latest eq "" || $needed eq ""} {
                puts "check_clock_tree: alpm_top $name no timed port path FAIL"
                set failed 1
                set budget_failed 1
                continue
            }
            set used [expr {[lindex $latest 0] - $tap}]
            puts [format "check_clock_tree: alpm_top %s %s inputs arrive %.1f ps after its registers' clock, at %s (budget %.0f) %s" \
                $corner $name $used [lindex $latest 1] $input_budget [budget_verdict [expr {$used <= $input_budget}]]]
            puts [format "check_clock_tree: alpm_top %s %s outputs taken %.1f ps before the next edge, at %s (budget %.0f) %s" \
                $corner $name [lindex $needed 0] [lindex $needed 1] $output_budget [budget_verdict [expr {[lindex $needed 0] <= $output_budget}]]]
        }
    }
}
exit [expr {$failed || ($judge_budgets && $budget_failed)}]
