# spare cells of the top: clusters by the data flow

source flow/common/spare_sets.tcl

# name, centre (um, die coordinates), set and the clocks of its spare flops in turn; the update
# sequencer and the management crossing get dense sets, and the management clusters, which hold
# the response FIFO's core side and the framer and response port on mgmt_clk, a flop on each clock
set spare_clusters {
    sequencer_0      100 140 dense core_clk
    sequencer_1      130 140 dense core_clk
    sequencer_2      160 140 dense core_clk
    sequencer_3      100 175 dense core_clk
    sequencer_4      130 175 dense core_clk
    sequencer_5      160 175 dense core_clk
    index_0          105 212 plain core_clk
    index_1          151 212 plain core_clk
    index_2          150 237 plain core_clk
    management_0      25 237 dense {core_clk mgmt_clk}
    management_1      60 237 dense {core_clk mgmt_clk}
    management_2     100 237 dense {core_clk mgmt_clk}
    result_0          86  30 plain core_clk
    result_1          86  85 plain core_clk
    channel_east_0   176  30 plain core_clk
    channel_east_1   176  85 plain core_clk
    channel_west_0    18 116 plain core_clk
    channel_west_1    52 116 plain core_clk
    channel_notch_0  214 116 plain core_clk
    channel_notch_1  246 116 plain core_clk
}

# Every logic cell lies within spare_reach of a cluster centre, and every spare within
# spare_radius of its own centre (um).
set spare_reach 35.0
set spare_radius 4.0
