# times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bucket macro has a typical view only, so its arcs carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# test mode
# Shift mode holds scan enable and test mode at 1, which also holds the partition's reset off at the top.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
# A top-level buffer drives each input, and each output sees one buffer in the channel beside the pin cluster.
set partition_inputs [get_ports {core_rst_n lookup_* update_* scan_en scan_mode scan_in[*]}]
set partition_outputs [get_ports {match_* readback_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $partition_inputs
set_load 4 $partition_outputs

# port budgets
# The functional mode's budgets, from the routed top's arrivals at SS, hold in shift mode too, where
# the 10 ns clock leaves them slack.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 $partition_inputs
set_input_delay {*}$outside -min 30 $partition_inputs
set_output_delay {*}$outside -max 500 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs
