source flow/common/views.tcl

read_db $env(DATABASE)

# A routed database is timed on its own parasitics and its clock tree, with the port budgets taken
# against the tree's mean arrival, as at sign-off.
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_spef $env(SPEF)
    read_sdc $env(SDC_FUNC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $env(SDC_FUNC)
    source $env(SETRC)
    estimate_parasitics -placement
}

# classes of the timing plan: name, then endpoint patterns, then patterns taken out of them
set classes(alpm_partition) {
    {sort_network {u_sort.*} {}}
    {lane_compare {lane_hit_q* lane_length_q*} {}}
    {match_select {match_*} {}}
    {bucket_read {u_bucket_memory.g_macro*.row_word*} {}}
    {bucket_stage {u_bucket_memory.g_macro*.staged_word*} {}}
    {lookup_stages {compare_* fetch_* lookup_* select_*} {}}
    {update_readback {update_* new_entry_q* u_readback.*} {}}
}
set classes(alpm_top) {
    {count_carry {u_lookup_count.count* u_hit_count.count*} {}}
    {count_snapshot {u_lookup_count.snapshot* u_hit_count.snapshot*} {}}
    {sequencer_state {u_sequencer.*} {u_sequencer.u_*}}
    {bitmap_find_first {u_sequencer.u_bitmap.*} {}}
    {split_select {u_sequencer.u_split_select.*} {}}
    {sequencer_buffers {u_sequencer.u_home_buffer.* u_sequencer.u_other_buffer.* u_sequencer.u_record_buffer.*} {}}
    {key_port {u_key_port.*} {}}
    {index_address {u_index_memory.*} {}}
    {pivot_select {u_pivot_select.*} {}}
    {partition_steer {u_partition_steer.* u_update_bus.* u_side_pipeline.*} {}}
    {result_select {u_result_select.* u_readback_merge.*} {}}
    {management_link {u_mgmt_link.*} {}}
}

proc data_pins {patterns excluded} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set name [get_full_name $cell]
            set skip 0
            foreach out $excluded {
                if {[string match $out $name]} {
                    set skip 1
                }
            }
            if {$skip} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set port [get_property $pin lib_pin_name]
                if {$port in {D ENA}} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

proc worst {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts "path_classes: $label no timed path FAIL"
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts [format "path_classes: %-20s %8.1f ps  %s -> %s" $label $slack $from $to]
}

set level $env(LEVEL)
puts "path_classes: $level period [get_property [get_clocks core_clk] period] ps, $env(DATABASE)"
foreach class $classes($level) {
    lassign $class name patterns excluded
    set pins [data_pins $patterns $excluded]
    if {[llength $pins] == 0} {
        puts "path_classes: $name no endpoint FAIL"
        continue
    }
    worst $name -to $pins
}

# ports and the macros' pins
set inputs {}
foreach port [all_inputs] {
    if {![string match *clk [get_full_name $port]]} {
        lappend inputs $port
    }
}
worst inputs -from $inputs
worst outputs -to [all_outputs]
set macros [get_cells -quiet -filter "is_macro"]
if {[llength $macros] == 0} {
    set macros [get_cells -hierarchical -quiet *u_macro*]
}
set masters {}
foreach macro $macros {
    lappend masters [get_property $macro ref_name]
}
foreach master [lsort -unique $masters] {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    set outs [get_pins -quiet -of_objects $cells -filter "direction == output"]
    set ins [get_pins -quiet -of_objects $cells -filter "direction == input"]
    if {[llength $outs]} {
        worst "from_$master" -through $outs
    }
    if {[llength $ins]} {
        worst "into_$master" -to $ins
    }
}
worst all -to [all_registers -data_pins]
