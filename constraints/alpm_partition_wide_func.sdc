# times in ps, loads in fF

# core_clk
# The period comes from the mode's PERIOD, in ps, which the flow and the sign-off set alike.
set core_period $::env(PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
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
# Scan shift and test mode are held off in functional mode (Interface, Top-level ports).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
# A top-level buffer drives each input, and each output sees one buffer in the channel beside the pin cluster.
set partition_inputs [get_ports {core_rst_n lookup_* update_* scan_en scan_mode scan_in[*]}]
set partition_outputs [get_ports {match_* readback_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $partition_inputs
set_load 4 $partition_outputs

# port budgets
# Both sides of every partition port are registered. The top launches the lookup and update buses
# from its steer and update-bus registers and takes match and readback into its result select and
# sequencer. Measured on the routed top at SS against the partition's registers' clock, the inputs
# arrive at most 271 ps after it, and the top takes up to 468 ps before the next edge for the four-way
# result select, its setup and the uncertainty. The budgets leave about 5% for on-chip variation
# above those figures, and the partition keeps 303 ps from its clock to an output pin. Minimum delays
# are one register's clock to output and no wire, as for partition 3, whose pins open straight into
# the top logic region.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 $partition_inputs
set_input_delay {*}$outside -min 30 $partition_inputs
set_output_delay {*}$outside -max 500 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs
