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

# classes of the timing plan, each a name and the command that gives the arguments selecting its paths
set classes(alpm_partition) {
    {sort_network {list -to [data_pins {u_sort.*}]}}
    {lane_compare {list -to [data_pins {lane_hit_q* lane_length_q*}]}}
    {match_select {list -to [data_pins {match_*}]}}
    {bucket_read {list -to [data_pins {u_bucket_memory.g_macro*.row_word*}]}}
    {bucket_write {list -to [data_pins {u_bucket_memory.g_macro*.staged_word*}]}}
    {lookup_stages {list -to [data_pins {compare_* fetch_* lookup_* select_*}]}}
    {update_readback {list -to [data_pins {update_* new_entry_q* u_readback.*}]}}
    {port_inputs {list -from [get_ports {lookup_* update_*}]}}
    {port_outputs {list -to [get_ports {match_* readback_*}]}}
}
set classes(alpm_top) {
    {count_carry {list -to [data_pins {u_lookup_count.count* u_hit_count.count*}]}}
    {sequencer_state {list -to [data_pins {u_sequencer.*} {u_sequencer.u_*}]}}
    {sequencer_buffers {list -to [data_pins {u_sequencer.u_home_buffer.* u_sequencer.u_other_buffer.* u_sequencer.u_record_buffer.*}]}}
    {bitmap_find_first {list -to [data_pins {u_sequencer.u_bitmap.*}]}}
    {split_select {list -to [data_pins {u_sequencer.u_split_select.*}]}}
    {key_port {list -to [data_pins {u_key_port.*}]}}
    {index_address {list -to [data_pins {u_index_memory.address_*}]}}
    {pivot_compare {list -to [data_pins {u_index_memory.stage_*}]}}
    {pivot_select {list -to [data_pins {u_pivot_select.*}]}}
    {partition_steer {list -to [data_pins {u_partition_steer.* u_update_bus.* u_side_pipeline.*}]}}
    {to_partitions {list -to [get_pins {u_partition_*/lookup_* u_partition_*/update_*}]}}
    {from_partitions {list -from [get_pins {u_partition_*/match_* u_partition_*/readback_*}]}}
    {result_select {list -to [data_pins {u_result_select.* u_readback_merge.*}]}}
    {result_ports {list -to [get_ports {res_*}]}}
    {key_ports {list -from [get_ports {key_*}]}}
    {management_link {list -to [data_pins {u_mgmt_link.*}]}}
}

proc data_pins {patterns {excluded {}}} {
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
    lassign $class name arguments
    set selected [eval $arguments]
    if {[llength [lindex $selected 1]] == 0} {
        puts "path_classes: $name no path selected FAIL"
        continue
    }
    worst $name {*}$selected
}

# every port, and the macros' pins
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
