# the derivative's bucket memory against the standard one, on the same stimulus

BUCKET_COMPARE_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the derivative's sources, or a copy of them with a planted fault
BUCKET_COMPARE_WIDE ?= rtl/wide
BUCKET_COMPARE_BUILD ?= $(BUILD)/bucket_compare
BUCKET_COMPARE_SEEDS ?= 1 2 3 4 5
BUCKET_COMPARE_CYCLES ?= 1000000

.PHONY: bucket-compare

# Both designs are named alpm_bucket_memory, so the derivative's is compiled from a copy under another
# name. Every seed runs, and the target fails after the last one if any of them failed.
bucket-compare:
	rm -rf $(BUCKET_COMPARE_BUILD)
	mkdir -p $(BUCKET_COMPARE_BUILD)
	sed 's/^module alpm_bucket_memory\b/module alpm_bucket_memory_wide/' $(BUCKET_COMPARE_WIDE)/alpm_bucket_memory.sv \
		> $(BUCKET_COMPARE_BUILD)/alpm_bucket_memory_wide.sv
	grep -q '^module alpm_bucket_memory_wide\b' $(BUCKET_COMPARE_BUILD)/alpm_bucket_memory_wide.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module alpm_bucket_memory_compare_tb \
		-Mdir $(BUCKET_COMPARE_BUILD)/obj rtl/alpm_pkg.sv rtl/alpm_bucket_memory.sv rtl/sram_256x64.sv rtl/clock_gate.sv \
		tb/fakeram_256x64.sv $(BUCKET_COMPARE_BUILD)/alpm_bucket_memory_wide.sv $(BUCKET_COMPARE_WIDE)/sram_256x256.sv \
		tb/wide/fakeram7_256x256.sv tb/wide/alpm_bucket_memory_compare_tb.sv $(BUCKET_COMPARE_CELLS) \
		> $(BUCKET_COMPARE_BUILD)/build.log 2>&1 || { tail -20 $(BUCKET_COMPARE_BUILD)/build.log; exit 1; }
	@status=0; \
	for seed in $(BUCKET_COMPARE_SEEDS); do \
		timeout 120 $(BUCKET_COMPARE_BUILD)/obj/Valpm_bucket_memory_compare_tb +seed=$$seed +cycles=$(BUCKET_COMPARE_CYCLES) \
			> $(BUCKET_COMPARE_BUILD)/seed_$$seed.log 2>&1; \
		code=$$?; \
		grep '^bucket compare\|^BUCKET COMPARE' $(BUCKET_COMPARE_BUILD)/seed_$$seed.log; \
		if [ $$code -eq 0 ] && grep -q '^BUCKET COMPARE PASS$$' $(BUCKET_COMPARE_BUILD)/seed_$$seed.log; then \
			echo "bucket-compare: seed $$seed PASS"; \
		else \
			echo "bucket-compare: seed $$seed FAIL (exit $$code)"; \
			status=1; \
		fi; \
	done; \
	exit $$status
