# the top's testbench built from a copy of the sources, for the planted faults of its STATS check

BENCH_FAULTS_RTL ?= rtl
BENCH_FAULTS_TB ?= tb
BENCH_FAULTS_BUILD ?= $(BUILD)/bench_faults
BENCH_FAULTS_TESTS ?= stats full_seen
BENCH_FAULTS_PERIOD ?= 0.833
BENCH_FAULTS_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-faults

# Every test runs, and the target fails after the last one if any of them failed.
bench-faults:
	rm -rf $(BENCH_FAULTS_BUILD)
	mkdir -p $(BENCH_FAULTS_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module alpm_tb \
		-Mdir $(BENCH_FAULTS_BUILD) $(BENCH_FAULTS_RTL)/alpm_pkg.sv \
		$$(ls $(BENCH_FAULTS_RTL)/*.sv | grep -v '/alpm_pkg\.sv$$') \
		$(BENCH_FAULTS_TB)/fakeram_256x64.sv $(BENCH_FAULTS_TB)/alpm_tb.sv $(BENCH_FAULTS_CELLS) \
		> $(BENCH_FAULTS_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_FAULTS_BUILD)/build.log; exit 1; }
	@status=0; \
	for test in $(BENCH_FAULTS_TESTS); do \
		timeout 600 $(BENCH_FAULTS_BUILD)/Valpm_tb +test=$$test +period_ns=$(BENCH_FAULTS_PERIOD) \
			> $(BENCH_FAULTS_BUILD)/$$test.log 2>&1; \
		code=$$?; \
		grep '^ERROR' $(BENCH_FAULTS_BUILD)/$$test.log | head -5; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $(BENCH_FAULTS_BUILD)/$$test.log && \
			! grep -q 'BENCH FAIL' $(BENCH_FAULTS_BUILD)/$$test.log; then \
			echo "bench-faults: $$test at $(BENCH_FAULTS_PERIOD) ns PASS"; \
		else \
			echo "bench-faults: $$test at $(BENCH_FAULTS_PERIOD) ns FAIL (exit $$code, $$(grep -c '^ERROR' $(BENCH_FAULTS_BUILD)/$$test.log) ERROR lines)"; \
			status=1; \
		fi; \
	done; \
	exit $$status
