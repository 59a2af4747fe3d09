# spare cells of the partition: kinds, sets and clusters

# kind and cell, all RVT
set spare_kinds {
    inv   INVx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
    gate  ICGx1_ASAP7_75t_R
}

# inputs are tied low, at most this many to a tie cell
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12

# cells of each kind in a cluster
set spare_sets {
    plain {inv 2 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1 ao22 1 flop 1 gate 1}
    dense {inv 4 nand2 4 nor2 4 aoi21 2 oai21 2 xor2 2 ao22 2 flop 2 gate 1}
}

# name, centre (um) and set; the lane compare and the match select get dense sets
set spare_clusters {
    lane_0  31 24 dense
    lane_1  52 24 dense
    lane_2  31 45 dense
    lane_3  52 45 dense
    sort_0  31 67 plain
    sort_1  52 67 plain
    select  52 92 dense
    band    28 95 plain
    port    72 98 plain
}

# Every logic cell lies within spare_reach of a cluster centre, and every spare within
# spare_radius of its own centre (um).
set spare_reach 20.0
set spare_radius 6.0
