# spare cells of the top: kinds, sets and clusters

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

# name, centre (um) and set; the update sequencer, the management crossing and the response
# path get dense sets
set spare_clusters {
    sequencer_0   100 140 dense
    sequencer_1   130 140 dense
    sequencer_2   160 140 dense
    sequencer_3   100 175 dense
    sequencer_4   130 175 dense
    sequencer_5   160 175 dense
    index_0       105 212 plain
    index_1       151 212 plain
    index_2       140 237 plain
    management_0   25 237 dense
    management_1   60 237 dense
    management_2  100 237 dense
    result_0       86  30 plain
    result_1       86  85 plain
    channel_east  176  85 plain
    channel_west   45 116 plain
}

# Every logic cell lies within spare_reach of a cluster centre, and every spare within
# spare_radius of its own centre (um).
set spare_reach 35.0
set spare_radius 6.0
