# counts across the 48-bit wrap, preloaded inside the top

# the clock gates' cell comes from the kit's sequential models
STATS_WRAP_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# sources, or a copy of them with a planted fault
STATS_WRAP_RTL ?= rtl

STATS_WRAP_BUILD := $(BUILD)/stats_wrap
STATS_WRAP_ARGS ?=

.PHONY: stats-wrap

stats-wrap:
	rm -rf $(STATS_WRAP_BUILD)
	mkdir -p $(STATS_WRAP_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module alpm_stats_wrap_tb \
		-Mdir $(STATS_WRAP_BUILD) $(STATS_WRAP_RTL)/alpm_pkg.sv $$(ls $(STATS_WRAP_RTL)/*.sv | grep -v '/alpm_pkg\.sv$$') \
		tb/fakeram_256x64.sv tb/alpm_stats_wrap_tb.sv $(STATS_WRAP_CELLS) > $(STATS_WRAP_BUILD)/build.log 2>&1 \
		|| { tail -20 $(STATS_WRAP_BUILD)/build.log; exit 1; }
	$(STATS_WRAP_BUILD)/Valpm_stats_wrap_tb $(STATS_WRAP_ARGS) | tee $(STATS_WRAP_BUILD)/run.log
	grep -q '^STATS WRAP PASS' $(STATS_WRAP_BUILD)/run.log
