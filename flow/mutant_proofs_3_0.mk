# Proofs of release 3.0's draws and of the ninth FULL_SEEN mutation. This file must be read after
# mutant_proofs.mk, whose lists and targets it adds to, and make reads flow/*.mk in name order.

# the clock gates' latches, which a harness leaves out of its equal start
GATE_LATCHES := *.u_cell.enable
SEQUENCER_CUT := alpm_bitmap$$* alpm_split_select$$* alpm_split_pass$$* alpm_lane_buffer$$*

# the ninth FULL_SEEN mutation: a full answer wins over the clear at the same edge
full_seen_win_TOP := alpm_sequencer
full_seen_win_PATCH := tests/mutants/full_seen_win.patch
full_seen_win_CUT := $(SEQUENCER_CUT)
full_seen_win_LOOSE := $(GATE_LATCHES)
full_seen_win_HARNESS := full_seen

# the management link's core reset lasts three core edges at least
core_reset_length_TOP := alpm_mgmt_link
core_reset_length_HARNESS := core_reset_length

# mutant 29 of the default draw: the sort network's entries_valid_q without its reset, on the
# network, with the rule of its input in reset proved on the partition
sort_reset_TOP := alpm_sort_network
sort_reset_PATCH := tests/mutants/sort_valid_reset.patch
sort_reset_LOOSE := $(GATE_LATCHES) entries_valid_q
sort_reset_HARNESS := sort_reset

sort_input_TOP := alpm_partition
sort_input_EXPOSE := reset compare_sort_q
sort_input_HARNESS := sort_input

# bad inputs: the ninth mutation with resets of one edge, a flag that STATS never clears, a core
# reset claimed to last four edges, the network's input free in reset, and that input claimed
# low at the reset's first edge
full_seen_short_TOP := alpm_sequencer
full_seen_short_PATCH := tests/mutants/full_seen_win.patch
full_seen_short_CUT := $(SEQUENCER_CUT)
full_seen_short_LOOSE := $(GATE_LATCHES)
full_seen_short_HARNESS := full_seen_short

full_seen_kept_TOP := alpm_sequencer
full_seen_kept_PATCH := tests/mutants/full_seen_kept.patch
full_seen_kept_CUT := $(SEQUENCER_CUT)
full_seen_kept_LOOSE := $(GATE_LATCHES)
full_seen_kept_HARNESS := full_seen

core_reset_long_TOP := alpm_mgmt_link
core_reset_long_HARNESS := core_reset_long

sort_reset_free_TOP := alpm_sort_network
sort_reset_free_PATCH := tests/mutants/sort_valid_reset.patch
sort_reset_free_LOOSE := $(sort_reset_LOOSE)
sort_reset_free_HARNESS := sort_reset_free

sort_input_early_TOP := alpm_partition
sort_input_early_EXPOSE := $(sort_input_EXPOSE)
sort_input_early_HARNESS := sort_input_early

# mutant 110 of the default draw: the split search's valid_4 is 1 in every cycle out of reset,
# against the sequencer with its bitmap and lane buffers cut. valid_4 to valid_6 and the running
# best are left out of the equal registers, and the harness proves how far they may differ.
split_valid_TOP := alpm_sequencer
split_valid_PATCH := tests/mutants/split_valid.patch
split_valid_CUT := alpm_bitmap$$* alpm_split_pass$$* alpm_lane_buffer$$*
split_valid_LOOSE := $(GATE_LATCHES) u_split_select.valid_[456] u_split_select.best_*
split_valid_SHOW := state step slot_index_addr u_split_select.valid_2 u_split_select.valid_3 \
	u_split_select.candidate_2 u_split_select.candidate_3 u_split_select.score_4 u_split_select.group_best_5 \
	u_split_select.source_best_6 u_split_select.valid_4 u_split_select.valid_5 u_split_select.valid_6 \
	u_split_select.best_score u_split_select.best_id
split_valid_HARNESS := split_valid_state

# bad inputs of mutant 110: the running bests claimed equal at every edge, the stages claimed
# free of stale candidates from the reset edge on, and the mutant with ties taken by the later
# source, which changes the chosen split
split_valid_equal_TOP := alpm_sequencer
split_valid_equal_PATCH := $(split_valid_PATCH)
split_valid_equal_CUT := $(split_valid_CUT)
split_valid_equal_LOOSE := $(split_valid_LOOSE)
split_valid_equal_SHOW := $(split_valid_SHOW)
split_valid_equal_HARNESS := split_valid_equal

split_valid_reset_TOP := alpm_sequencer
split_valid_reset_PATCH := $(split_valid_PATCH)
split_valid_reset_CUT := $(split_valid_CUT)
split_valid_reset_LOOSE := $(split_valid_LOOSE)
split_valid_reset_SHOW := $(split_valid_SHOW)
split_valid_reset_HARNESS := split_valid_reset

split_valid_tie_TOP := alpm_sequencer
split_valid_tie_PATCH := tests/mutants/split_valid_tie.patch
split_valid_tie_CUT := $(split_valid_CUT)
split_valid_tie_LOOSE := $(split_valid_LOOSE)
split_valid_tie_SHOW := $(split_valid_SHOW)
split_valid_tie_HARNESS := split_valid_tie

PROOFS_3_0 := full_seen_win core_reset_length sort_reset sort_input split_valid
PROOFS_3_0_BAD := full_seen_short full_seen_kept core_reset_long sort_reset_free sort_input_early \
	split_valid_equal split_valid_reset split_valid_tie

MUTANT_PROOFS += $(PROOFS_3_0)
MUTANT_PROOFS_BAD += $(PROOFS_3_0_BAD)

mutant-proofs: $(foreach name,$(PROOFS_3_0),$(PROOF_BUILD)/$(name)/verdict)
mutant-proofs-bad: $(foreach name,$(PROOFS_3_0_BAD),$(PROOF_BUILD)/$(name)/verdict)
