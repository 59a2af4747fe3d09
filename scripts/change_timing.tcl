set run $env(RUN)
set corner $env(CORNER)
set mode $env(MODE)
set plan $env(PLAN)
set out $env(OUT)
set endpoints_file $env(ENDPOINTS)

proc input {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "change_timing: input $path missing FAIL"
        exit 1
    }
    return $path
}

# one corner a session, as sign-off times it
set spef [input $run/parasitics/[dict get {slow SS fast FF} $corner].spef]
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MEMORY_LEFS) [list [input $env(PARTITION_VIEWS)/alpm_partition.lef]]] {
    read_lef $lef
}
set cell_libs [dict get {slow SLOW_CELL_LIBS fast FAST_CELL_LIBS} $corner]
foreach lib [concat $env($cell_libs) $env(MEMORY_LIBS) [list [input $env(PARTITION_VIEWS)/alpm_partition_$corner.lib]]] {
    read_liberty $lib
}
read_verilog [input $run/layout/final.v]
link_design alpm_top
read_spef $spef
set ::clock_tree_built 1
read_sdc [input constraints/alpm_top_$mode.sdc]
set_propagated_clock [all_clocks]

# The endpoints are found on the change: every timing endpoint behind a net that its stage routed
# again, the tie nets aside. The start is then timed on the same list.
if {$env(FIND) eq "1"} {
    set nets {}
    foreach line [split [string trim [read [set channel [open [input $plan]]]]] \n] {
        set name [lindex $line 0]
        if {![string match spare_*_low_* $name]} {
            lappend nets $name
        }
    }
    close $channel
    set pins {}
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            puts "change_timing: no net $name in $run FAIL"
            exit 1
        }
        foreach pin [get_fanout -from $net -endpoints_only] {
            set pin_name [get_full_name $pin]
            if {![string match */CLK $pin_name]} {
                dict set pins $pin_name 1
            }
        }
    }
    if {![dict size $pins]} {
        puts "change_timing: no endpoint behind the routed nets FAIL"
        exit 1
    }
    set channel [open $endpoints_file w]
    puts $channel [join [lsort [dict keys $pins]] \n]
    close $channel
}

set delay [dict get {slow max fast min} $corner]
set property [dict get {max slack_max min slack_min} $delay]
set channel [open [input $endpoints_file]]
set pins [split [string trim [read $channel]] \n]
close $channel
set result [open $out w]
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts $result "$name none"
        continue
    }
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        puts $result "$name untimed"
    } else {
        puts $result [format "%s %.1f" $name $slack]
    }
}
close $result
puts "change_timing: [llength $pins] endpoints, $mode $corner [dict get {max setup min hold} $delay], in $out"
