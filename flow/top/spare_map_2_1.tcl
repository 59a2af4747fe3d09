# release 2.1: FULL_SEEN and the design revision in the STATS header, built from spares of
# sequencer_4 (beside the status register) and sequencer_3 (beside the response register)

# spare, its function, then its pins and their nets; a net written INSTANCE/PIN is the one that
# release 2.0's top has on that driver pin, any other is new
set spare_map {
    spare_sequencer_4_xor2_0 {status bits 3 and 2 unequal} {
        A {u_sequencer.status[3]$_SDFFE_PP0P_/QN} B {u_sequencer.status[2]$_SDFFE_PP1P_/QN} Y eco_status_high_differ
    }
    spare_sequencer_4_xor2_1 {status bits 1 and 0 unequal} {
        A {u_sequencer.status[1]$_SDFFE_PP1P_/QN} B {u_sequencer.status[0]$_SDFFE_PP1P_/QN} Y eco_status_low_differ
    }
    spare_sequencer_4_nand2_0 {no full answer in the status register} {
        A eco_status_high_differ B eco_status_low_differ Y eco_not_full_answer
    }
    spare_sequencer_4_nand2_1 {core reset or a stats reply clears the flag} {
        A {rebuffer3930/Y} B {_27515_/Y} Y eco_full_seen_clear
    }
    spare_sequencer_4_aoi21_0 {next value of the flag} {
        A1 eco_full_seen_n A2 eco_not_full_answer B eco_full_seen_clear Y eco_full_seen_next
    }
    spare_sequencer_4_flop_0 {the FULL_SEEN register, on the ungated core_clk leaf it was placed on} {
        D eco_full_seen_next SE {load_slew314/Y} SI {u_sequencer.other_target[8]$_DFFE_PP_/QN} QN eco_full_seen_n
    }
    spare_sequencer_4_nand2_2 {not a stats header} {
        A {_27504_/Y} B {_19480_/Y} Y eco_stats_header_n
    }
    spare_sequencer_4_inv_0 {a stats header, for the revision bit} {
        A eco_stats_header_n Y eco_stats_header
    }
    spare_sequencer_4_nor2_0 {a stats header with the flag set} {
        A eco_stats_header_n B eco_full_seen_n Y eco_full_seen_header
    }
    spare_sequencer_3_nor2_0 {header bit 32, inverted} {
        A {_27648_/Y} B eco_stats_header Y eco_header_32_n
    }
    spare_sequencer_3_inv_0 {header bit 32} {
        A eco_header_32_n Y eco_header_32
    }
    spare_sequencer_3_nor2_1 {header bit 36, inverted} {
        A {_27660_/Y} B eco_full_seen_header Y eco_header_36_n
    }
    spare_sequencer_3_inv_1 {header bit 36} {
        A eco_header_36_n Y eco_header_36
    }
}

# inputs of release 2.0's cells that move to a new net
set spare_map_moves {
    {u_sequencer.rsp_data[32]$_DFF_P_/D} eco_header_32
    {u_sequencer.rsp_data[36]$_DFF_P_/D} eco_header_36
    {u_sequencer.slot_bucket[0]$_DFFE_PP_/SI} eco_full_seen_n
}
