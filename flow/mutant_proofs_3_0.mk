# Proofs of release 3.0's draws and of the ninth FULL_SEEN mutation. This file must be read after
# mutant_proofs.mk, whose lists and targets it adds to, and make reads flow/*.mk in name order.

# the clock gates' latches, which a harness leaves out of its equal start
GATE_LATCHES := *.u_cell.enable
SEQUENCER_CUT := alpm_bitmap$$* alpm_split_select$$* alpm_lane_buffer$$*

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
# against the sequencer with its bitmap and lane buffers cut
split_valid_TOP := alpm_sequencer
split_valid_PATCH := tests/mutants/split_valid.patch
split_valid_CUT := alpm_bitmap$$* alpm_lane_buffer$$*
split_valid_LOOSE := $(GATE_LATCHES)
split_valid_HARNESS := split_valid

PROOFS_3_0 := full_seen_win core_reset_length sort_reset sort_input
PROOFS_3_0_BAD := full_seen_short full_seen_kept core_reset_long sort_reset_free sort_input_early
PROOFS_3_0_OPEN := split_valid

MUTANT_PROOFS += $(PROOFS_3_0)
MUTANT_PROOFS_BAD += $(PROOFS_3_0_BAD)
MUTANT_PROOFS_OPEN += $(PROOFS_3_0_OPEN)

mutant-proofs: $(foreach name,$(PROOFS_3_0),$(PROOF_BUILD)/$(name)/verdict)
mutant-proofs-bad: $(foreach name,$(PROOFS_3_0_BAD),$(PROOF_BUILD)/$(name)/verdict)
mutant-proofs-open: $(foreach name,$(PROOFS_3_0_OPEN),$(PROOF_BUILD)/$(name)/verdict)
