# release 1.1: the STATS command as a functional ECO on release 1.0's routed top

ECO_NAME := alpm_top_stats
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests

.PHONY: eco-src

# The patches apply to a copy, so that rtl/ and the rest keep release 1.0.
eco-src: $(ECO_SRC)/applied.stamp

$(ECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),$(ECO_COPIED))

$(ECO_SRC)/applied.stamp: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# the patched RTL, synthesized as the top is; the inner make names the patched RTL, so that no
# rule there can synthesize release 1.0's into this folder
ECO_NEW_RTL := rtl/alpm_stats_counter.sv
ECO_RTL = $(addprefix $(ECO_SRC)/,$(alpm_top_RTL) $(ECO_NEW_RTL))
ECO_MAKE = $(MAKE) LEVEL=alpm_top BUILD_LEVEL=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

.PHONY: eco-synth eco-plan eco-layout
eco-synth: eco-src
	$(ECO_MAKE) synth

# cones of the patched netlist that enter release 1.0's routed top
ECO_START := $(BUILD)/alpm_top/final
ECO_PLAN := $(ECO_BUILD)/plan.json
ECO_LIBS = $(SLOW_CELL_LIBS)
ECO_MACRO_LEFS = $(call memory_view,fakeram_256x64,2) $(BUILD)/alpm_partition/alpm_partition.lef

eco-plan: eco-synth
	$(ECO_MAKE) $(ECO_PLAN)

$(ECO_PLAN): $(ECO_BUILD)/synth.v $(ECO_START).def flow/eco/patch_plan.py
	python3 flow/eco/patch_plan.py --frozen $(BUILD)/alpm_top/synth.v --patched $(ECO_BUILD)/synth.v \
		--routed $(ECO_START).v --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) --lib $(ECO_LIBS) \
		--work $(ECO_BUILD)/compare --out $@ > $(ECO_BUILD)/plan.log 2>&1 || { tail -n 20 $(ECO_BUILD)/plan.log; exit 1; }
	grep -v rewire $(ECO_BUILD)/plan.log

# The ECO stage runs on the routed database with the top's views and settings. Its database is
# named stats.odb, apart from the level's own ECO stage.
eco-layout: eco-plan
	$(ECO_MAKE) $(ECO_BUILD)/stats.odb

$(ECO_BUILD)/stats.odb: $(ECO_PLAN) flow/eco/stats.tcl
	ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START).odb ECO_PLAN=$(ECO_PLAN) PNR_DONT_USE="$(PNR_DONT_USE)" \
		$(PNR_RUN) -log $(ECO_BUILD)/stats.log flow/eco/stats.tcl > /dev/null || { tail -n 30 $(ECO_BUILD)/stats.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/stats.log
