# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 80 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk mgmt_clk}]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memories have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift mode holds scan enable and test mode high, which also holds the synchronized resets inactive.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# key interface
set key_inputs [get_ports {key_valid key_vrf[*] key_dst[*]}]
set_input_delay {*}$core_outside -max 450 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs

# key_ready has no budget of its own in the specification, so it gets the result budget
set_output_delay {*}$core_outside -max 500 [get_ports key_ready]
set_output_delay {*}$core_outside -min 0 [get_ports key_ready]

# result interface
set result_outputs [get_ports {res_valid res_hit res_index[*] res_length[*]}]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# configuration and response streams
set stream_inputs [get_ports {cfg_tvalid cfg_tdata[*] cfg_tlast rsp_tready}]
set stream_outputs [get_ports {cfg_tready rsp_tvalid rsp_tdata[*] rsp_tlast}]
set_input_delay {*}$mgmt_outside -max 1000 $stream_inputs
set_input_delay {*}$mgmt_outside -min 0 $stream_inputs
set_output_delay {*}$mgmt_outside -max 1100 $stream_outputs
set_output_delay {*}$mgmt_outside -min 0 $stream_outputs

# scan chains, eight on core_clk and the last on mgmt_clk
# The specification sets no scan budget. The core chains' ports take 200 ps, a fifth of the 1.0 GHz period, since their
# pins stand in the management band, two partitions away from the chains that they feed.
set_input_delay {*}$core_outside -max 200 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 200 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$mgmt_outside -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$mgmt_outside -max 1100 [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[8]}]

# resets
# The reset inputs are asynchronous. Each is given a zero delay on its own clock so that its paths are constrained,
# and the bounds below replace the checks that this delay would set.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_outside 0 [get_ports mgmt_rst_n]
# Both reset inputs enter through synchronizers, so only their latency is bounded, to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
# A reset that arrives early is as good as one on time, so the asynchronous inputs carry no hold check.
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# clock crossings
# The clocks are asynchronous. Gray pointers, synchronized bits and the FIFO words they guard must arrive within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# The same bound holds from the management side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers take the first stage's settling.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# The same holds from the management side.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
