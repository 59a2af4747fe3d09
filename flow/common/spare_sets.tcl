# spare kinds, ties and sets, the same at every level

# kind and cell; the fast kinds are SLVT, for a fix on a path that needed SLVT
set spare_kinds {
    inv        INVx2_ASAP7_75t_R
    nand2      NAND2x1_ASAP7_75t_R
    nor2       NOR2x1_ASAP7_75t_R
    nand3      NAND3x1_ASAP7_75t_R
    aoi21      AOI21x1_ASAP7_75t_R
    oai21      OAI21x1_ASAP7_75t_R
    xor2       XOR2x1_ASAP7_75t_R
    ao22       AO22x1_ASAP7_75t_R
    nand2_fast NAND2x2_ASAP7_75t_SL
    inv_fast   INVx4_ASAP7_75t_SL
    flop       SDFHx1_ASAP7_75t_R
    gate       ICGx1_ASAP7_75t_R
}

# inputs are tied low, at most this many to a tie cell
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12

# cells of each kind in a cluster; a compare set holds the XOR2 and NAND3 of a 6-bit equality
set spare_sets {
    plain   {inv 2 nand2 2 nor2 2 nand3 1 aoi21 1 oai21 1 xor2 1 ao22 1 nand2_fast 1 inv_fast 1 flop 1 gate 1}
    dense   {inv 4 nand2 4 nor2 4 nand3 1 aoi21 2 oai21 2 xor2 2 ao22 2 nand2_fast 2 inv_fast 1 flop 2 gate 1}
    compare {inv 4 nand2 4 nor2 4 nand3 2 aoi21 2 oai21 2 xor2 6 ao22 2 nand2_fast 2 inv_fast 1 flop 2 gate 1}
}
