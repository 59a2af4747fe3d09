# Register trees on M5 wires, RVT buffers only, at both levels, so that the top's registers and the
# partitions' keep their balance at every corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -no_inverters -max_skew 20 -max_slew 50
set_propagated_clock [all_clocks]
