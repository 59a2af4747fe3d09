# Cost at SS of a one-gate fix made with a spare: a spare NAND2 inserted between two scan flip-flops,
# with an input and an output wire of the same length, each a lumped load at the kit's signal wire
# capacitance. The cost is the arrival at the capturing flip-flop less the launching flop's output
# arrival with no wire, for each wire length, with the RVT NAND2x1 and with the SLVT NAND2x2.
foreach lib $env(SLOW_CELL_LIBS) {
    read_liberty $lib
}

set work $env(WORK)
file mkdir $work
set netlist [open $work/fix.v w]
puts $netlist {module fix (input clk, input si, input se, output q_direct, output q_fixed, output q_fast);
  wire launch_qn, spare_out, direct_qn, fixed_qn, fast_qn_in;
  SDFHx1_ASAP7_75t_R launch (.CLK(clk), .D(si), .SE(se), .SI(si), .QN(launch_qn));
  wire fast_out, fast_qn;
  NAND2x1_ASAP7_75t_R spare (.A(launch_qn), .B(si), .Y(spare_out));
  SDFHx1_ASAP7_75t_R fixed (.CLK(clk), .D(spare_out), .SE(se), .SI(si), .QN(fixed_qn));
  SDFHx1_ASAP7_75t_R fast_launch (.CLK(clk), .D(si), .SE(se), .SI(si), .QN(fast_qn_in));
  NAND2x2_ASAP7_75t_SL fast (.A(fast_qn_in), .B(si), .Y(fast_out));
  SDFHx1_ASAP7_75t_R fast_fixed (.CLK(clk), .D(fast_out), .SE(se), .SI(si), .QN(fast_qn));
  SDFHx1_ASAP7_75t_R reference (.CLK(clk), .D(si), .SE(se), .SI(si), .QN(direct_qn));
  assign q_direct = direct_qn;
  assign q_fixed = fixed_qn;
  assign q_fast = fast_qn;
endmodule}
close $netlist
read_verilog $work/fix.v
link_design fix

create_clock -name clk -period 1.0 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {si se}]
set_case_analysis 0 [get_ports se]
set_case_analysis 1 [get_ports si]

# the launching flop's output arrival with no wire is the reference
set_load 0 [get_nets launch_qn]
set_load 0 [get_nets spare_out]
set reference [expr {max([get_property [get_pins spare/A] arrival_max_rise], [get_property [get_pins spare/A] arrival_max_fall])}]

proc worst_arrival {pin} {
    return [expr {max([get_property [get_pins $pin] arrival_max_rise], [get_property [get_pins $pin] arrival_max_fall])}]
}

# the kit's signal wire capacitance (setRC), fF a micrometre
set capacitance 0.173323
puts [format "%-8s %-8s %-10s %-10s" wire_um load_ff rvt_ps slvt_ps]
foreach length {0 10 15 20 28 34 37 49 55 58} {
    set load [expr {$capacitance * $length}]
    foreach net {launch_qn spare_out fast_qn_in fast_out} {
        set_load $load [get_nets $net]
    }
    puts [format "%-8d %-8.2f %-10.1f %-10.1f" $length $load [expr {[worst_arrival fixed/D] - $reference}] \
        [expr {[worst_arrival fast_fixed/D] - $reference}]]
}
