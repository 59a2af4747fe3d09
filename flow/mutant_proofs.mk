# proofs that surviving mutants change no output port of alpm_top

PROOF_BUILD := $(BUILD)/mutant_proofs
PROOF_TIMEOUT ?= 1800

# the key path (key port, index memory, pivot select and what follows them to the partitions)
# against the rest of the top, whose outputs are free inputs of the proof
KEY_PATH_CUT := alpm_mgmt_link$$* alpm_sequencer$$* alpm_partition$$* alpm_stats_counter$$*

# mutant 2: the key port's stage_slot is 1 in reset
key_stage_slot_TOP := alpm_top
key_stage_slot_PATCH := tests/mutants/key_stage_slot.patch
key_stage_slot_CUT := $(KEY_PATH_CUT)
key_stage_slot_HARNESS := top_proof

# what top_proof assumes of the sequencer and the management link while the core is reset
sequencer_reset_TOP := alpm_sequencer
sequencer_reset_HARNESS := sequencer_reset

link_reset_TOP := alpm_mgmt_link
link_reset_HARNESS := link_reset

# mutant 24: the management side's clear is also high in HALT
handshake_clear_TOP := alpm_mgmt_link
handshake_clear_PATCH := tests/mutants/handshake_clear.patch
handshake_clear_HARNESS := link_proof

# mutant 24 on the specification's clocks and reset lengths, with the states in which the two
# sides may differ stated and proved beside the ports
handshake_spec_TOP := alpm_mgmt_link
handshake_spec_PATCH := tests/mutants/handshake_clear.patch
handshake_spec_LOOSE := u_cfg_fifo.write_* u_rsp_fifo.read_* u_cfg_fifo.g_pointer_sync*u_write_pointer_sync* \
	u_rsp_fifo.g_pointer_sync*u_read_pointer_sync*
handshake_spec_SHOW := u_cfg_fifo.write_binary u_cfg_fifo.write_gray u_rsp_fifo.read_binary u_rsp_fifo.read_gray \
	u_mgmt_handshake.state u_core_handshake.state u_core_handshake.u_mgmt_reset_sync.second_stage core_reset \
	u_core_handshake.u_acknowledge_sync.first_stage u_core_handshake.u_acknowledge_sync.second_stage \
	u_mgmt_handshake.u_request_sync.first_stage u_mgmt_handshake.u_request_sync.second_stage
handshake_spec_HARNESS := link_spec

# bad inputs, each of which must fail: mutant 16 of the seed 2 draw in the key path proof, and
# mutant 9, which the proof shows changing res_index inside a core reset
lower_pivot_limit_TOP := alpm_top
lower_pivot_limit_PATCH := tests/mutants/lower_pivot_limit.patch
lower_pivot_limit_CUT := $(KEY_PATH_CUT)
lower_pivot_limit_HARNESS := top_proof

# the core side active in reset, which lets it take a command from the FIFO
core_active_TOP := alpm_mgmt_link
core_active_PATCH := tests/mutants/core_active.patch
core_active_LOOSE := $(handshake_spec_LOOSE)
core_active_SHOW := $(handshake_spec_SHOW)
core_active_HARNESS := link_spec

compare_valid_TOP := alpm_top
compare_valid_PATCH := tests/mutants/compare_valid.patch
compare_valid_CUT := alpm_mgmt_link$$* alpm_sequencer$$* alpm_partition$$alpm_top.u_partition_0 \
	alpm_partition$$alpm_top.u_partition_1 alpm_partition$$alpm_top.u_partition_3 alpm_stats_counter$$*
compare_valid_HARNESS := top_proof

MUTANT_PROOFS := key_stage_slot sequencer_reset link_reset
MUTANT_PROOFS_BAD := lower_pivot_limit compare_valid core_active
MUTANT_PROOFS_OPEN := handshake_clear handshake_spec

# Mutant 106 and its bad input patch the sequencer's one-record-a-cycle split pass, which the
# sequencer has up to commit 6b25043. They run at that commit and are left out of the lists above.
# mutant 106: no record write of the sequencer falls outside the eight record slots
record_slots_TOP := alpm_sequencer
record_slots_EXPOSE := record_write record_slot
record_slots_HARNESS := record_slots

# mutant 106: bit 3 of cover_slot is cleared in a split pass, against the sequencer with its
# bitmap, split select and lane buffers cut, assuming what record_slots claims
cover_slot_TOP := alpm_sequencer
cover_slot_PATCH := tests/mutants/cover_slot.patch
cover_slot_CUT := alpm_bitmap$$* alpm_split_select$$* alpm_lane_buffer$$*
cover_slot_EXPOSE := record_write record_slot
cover_slot_HARNESS := cover_slot

# bit 0 of cover_slot cleared in a split pass, which moves copy records within the eight slots
cover_slot_low_TOP := alpm_sequencer
cover_slot_low_PATCH := tests/mutants/cover_slot_low.patch
cover_slot_low_CUT := $(cover_slot_CUT)
cover_slot_low_EXPOSE := record_write record_slot
cover_slot_low_HARNESS := cover_slot

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-open

mutant-proofs: $(foreach name,$(MUTANT_PROOFS),$(PROOF_BUILD)/$(name)/verdict)
	@for name in $(MUTANT_PROOFS); do echo "$$name: $$(cat $(PROOF_BUILD)/$$name/verdict)"; done
	@! grep -L '^PASS' $(foreach name,$(MUTANT_PROOFS),$(PROOF_BUILD)/$(name)/verdict) | grep .

mutant-proofs-bad: $(foreach name,$(MUTANT_PROOFS_BAD),$(PROOF_BUILD)/$(name)/verdict)
	@for name in $(MUTANT_PROOFS_BAD); do echo "$$name: $$(cat $(PROOF_BUILD)/$$name/verdict)"; done
	@! grep -L '^FAIL' $(foreach name,$(MUTANT_PROOFS_BAD),$(PROOF_BUILD)/$(name)/verdict) | grep .

# undecided so far, so each of these fails until its proof passes
mutant-proofs-open: $(foreach name,$(MUTANT_PROOFS_OPEN),$(PROOF_BUILD)/$(name)/verdict)
	@for name in $(MUTANT_PROOFS_OPEN); do echo "$$name: $$(cat $(PROOF_BUILD)/$$name/verdict)"; done
	@! grep -L '^PASS' $(foreach name,$(MUTANT_PROOFS_OPEN),$(PROOF_BUILD)/$(name)/verdict) | grep .

# A proof with a patch compares the patched copy with rtl/, one without proves its harness's
# assertions on rtl/ alone. Only a proof that ends PASS or FAIL gives a verdict of that word;
# an undecided proof, a time-out or a crash gives its own status, which both targets fail on.
$(PROOF_BUILD)/%/verdict: FORCE
	rm -rf $(PROOF_BUILD)/$*
	mkdir -p $(PROOF_BUILD)/$*/src
	$(if $($*_PATCH),cp -r rtl $(PROOF_BUILD)/$*/src/ && patch -s -p1 -d $(PROOF_BUILD)/$*/src < $($*_PATCH))
	MITER_WORK=$(PROOF_BUILD)/$* MITER_TOP=$($*_TOP) MITER_CUT='$($*_CUT)' MITER_EXPOSE='$($*_EXPOSE)' \
	MITER_LOOSE='$($*_LOOSE)' MITER_SHOW='$($*_SHOW)' \
	MITER_GATE=$(if $($*_PATCH),$(PROOF_BUILD)/$*/src) MITER_OUT=$(PROOF_BUILD)/$*/design.il TMPDIR=/tmp \
	yosys -q -l $(PROOF_BUILD)/$*/design.log -c tests/mutants/miter.tcl > /dev/null
	sed -e 's#^rtl/#$(CURDIR)/rtl/#' -e 's#^tests/#$(CURDIR)/tests/#' tests/mutants/$($*_HARNESS).sby \
		> $(PROOF_BUILD)/$*/$($*_HARNESS).sby
	cd $(PROOF_BUILD)/$* && TMPDIR=/tmp timeout $(PROOF_TIMEOUT) sby -f $($*_HARNESS).sby > sby.log 2>&1; \
		echo "sby exit $$?" >> sby.log
	grep -E 'summary|DONE' $(PROOF_BUILD)/$*/sby.log || tail -n 3 $(PROOF_BUILD)/$*/sby.log
	{ cat $(PROOF_BUILD)/$*/$($*_HARNESS)/status 2>/dev/null || echo "NO STATUS"; } > $@
