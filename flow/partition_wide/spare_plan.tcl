# spare cells of the wide-memory derivative's partition: clusters by its data flow

source flow/common/spare_sets.tcl

# name, centre (um, die coordinates), set and the clocks of its spare flops in turn. The macro fills
# the west side up to x 37.6 um (its pin-edge halo included) and y 87.2 um. The row register stands
# at its read pins in the south, the match lanes east of it, and the sort network above them up to
# the port registers in the north-east, so eight clusters lie in two columns over the logic, the
# lanes' four with compare sets. The match select's outputs leave from the east side, the port
# registers stand at the pins, and the band above the macro keeps one cluster for the buffers that
# the tree and repair may place there.
set spare_clusters {
    lane_0  46  15 compare core_clk
    lane_1  66  15 compare core_clk
    lane_2  46  42 compare core_clk
    lane_3  66  42 compare core_clk
    sort_0  46  69 plain   core_clk
    sort_1  66  69 plain   core_clk
    sort_2  46  96 plain   core_clk
    sort_3  66  96 plain   core_clk
    select  76  55 compare core_clk
    band    18  99 plain   core_clk
    port    74 104 plain   core_clk
}

# Every logic cell lies within spare_reach of a cluster centre, and every spare within
# spare_radius of its own centre (um).
set spare_reach 20.0
set spare_radius 4.0
