# Proofs of the reworked sequencer's draw. This file must be read after mutant_proofs_3_0.mk, whose cut
# and lists it adds to, and make reads flow/*.mk in name order.

# survivor 107 of the control draw: a TABLE_FULL decision for a route with no home also loads
# home_target, which every path to a home row write loads again first
home_target_TOP := alpm_sequencer
home_target_PATCH := tests/mutants/home_target.patch
home_target_CUT := $(SEQUENCER_CUT)
home_target_LOOSE := $(GATE_LATCHES)
home_target_HARNESS := full_seen

# bad input: the new pivot's bucket loaded one off, so that its row is written elsewhere
home_target_used_TOP := alpm_sequencer
home_target_used_PATCH := tests/mutants/home_target_used.patch
home_target_used_CUT := $(SEQUENCER_CUT)
home_target_used_LOOSE := $(GATE_LATCHES)
home_target_used_HARNESS := full_seen

MUTANT_PROOFS += home_target
MUTANT_PROOFS_BAD += home_target_used

mutant-proofs: $(PROOF_BUILD)/home_target/verdict
mutant-proofs-bad: $(PROOF_BUILD)/home_target_used/verdict
