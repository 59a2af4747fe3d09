# The top's timing view in a wrapper, under the hand-off constraints at the wrapper's ports, against
# the port slacks of the top's own sign-off run at the same corner. The view may be pessimistic, and
# optimistic by at most the tolerance.
set corner $env(CORNER)
set tolerance [expr {$env(TOLERANCE_PS) / 1000.0}]
set work $env(WORK)
file mkdir $work

# wrapper from the routed netlist's port declarations
set channel [open $env(NETLIST)]
set declarations {}
set ports {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend ports $name
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $channel
set wrapper $work/alpm_top_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module alpm_top_wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  alpm_top u_top ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_verilog $wrapper
link_design alpm_top_wrapper

# The hand-off constraints hold each port delay from a register's clock pin inside the top. Outside
# the view that pin's latency at this corner is added to inputs and taken from outputs, late for
# setup and early for hold, and the memories' derate stays inside the view.
set latency {}
foreach {clock early late} $env(LATENCY) {
    dict set latency $clock [list $early $late]
}
set channel [open $env(SDC)]
set text [read $channel]
close $channel
set lines {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^(current_design|#)} $line] || [string match *fakeram* $line]} continue
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> kind value middle tail]} {
        regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock
        lassign [dict get $latency $clock] early late
        set late_side [expr {($kind eq "input") == [string match "*-max*" $middle]}]
        set shift [expr {$late_side ? $late : $early}]
        set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
        set line "set_${kind}_delay [format %.4f $value] $middle$tail"
    }
    lappend lines $line
}
set constraints $work/alpm_top_wrapper_$corner.sdc
set channel [open $constraints w]
puts $channel [join $lines \n]
close $channel
read_sdc $constraints
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# port groups
set groups {
    key_inputs {input {key_valid key_vrf* key_dst*}}
    result_outputs {output {res_* key_ready}}
    stream_inputs {input {cfg_tvalid cfg_tdata* cfg_tlast rsp_tready}}
    stream_outputs {output {cfg_tready rsp_tvalid rsp_tdata* rsp_tlast}}
}

# sign-off's own slacks at the ports
set signoff {}
set channel [open $env(TSV)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 2] ni {setup hold {output setup} {output hold}}} continue
    lassign [lrange $fields 1 6] kind check - slack endpoint startpoint
    dict for {group entry} $groups {
        lassign $entry direction patterns
        set port [expr {$direction eq "input" ? $startpoint : $endpoint}]
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set key [list $group $kind]
                if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
                    dict set signoff $key $slack
                }
            }
        }
    }
}
close $channel

set status PASS
dict for {group entry} $groups {
    lassign $entry direction patterns
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach kind {max min} {
        set paths [find_timing_paths $side [get_ports $patterns] -path_delay $kind -group_path_count 1000 -sort_by_slack]
        set view [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] / 1000.0 : "none"}]
        set reference [expr {[dict exists $signoff [list $group $kind]] ? [dict get $signoff [list $group $kind]] : "none"}]
        if {$view eq "none" || $reference eq "none"} {
            set verdict FAIL
        } else {
            set verdict [expr {$view - $reference <= $tolerance ? "PASS" : "FAIL"}]
        }
        if {$verdict eq "FAIL"} {
            set status FAIL
        }
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        if {$view eq "none" || $reference eq "none"} {
            puts "check_top_views: $corner $group $check view $view sign-off $reference $verdict"
        } else {
            puts [format "check_top_views: %s %s %s view %.4f sign-off %.4f difference %+.1f ps %s" $corner $group $check \
                $view $reference [expr {($view - $reference) * 1000}] $verdict]
        }
    }
}
puts "check_top_views: $corner $status"
exit [expr {$status ne "PASS"}]
