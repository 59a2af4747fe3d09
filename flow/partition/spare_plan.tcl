# spare cells of the partition: clusters by the data flow

source flow/common/spare_sets.tcl

# name, centre (um, die coordinates), set and the clocks of its spare flops in turn; the lane
# compare and the match select get compare sets
set spare_clusters {
    lane_0  31  15 compare core_clk
    lane_1  52  15 compare core_clk
    lane_2  31  38 compare core_clk
    lane_3  52  38 compare core_clk
    sort_0  31  60 plain   core_clk
    sort_1  52  60 plain   core_clk
    sort_2  31  80 plain   core_clk
    sort_3  52  80 plain   core_clk
    select  46 100 compare core_clk
    band    16 101 plain   core_clk
    port    72 100 plain   core_clk
}

# Every logic cell lies within spare_reach of a cluster centre, and every spare within
# spare_radius of its own centre (um).
set spare_reach 20.0
set spare_radius 4.0
