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

$(ECO_BUILD)/plan.stamp: $(ECO_BUILD)/synth.v FORCE
	$(call stamp,$(ECO_BUILD)/synth.v $(BUILD)/alpm_top/synth.v $(ECO_START).v $(ECO_START).def flow/eco/patch_plan.py,$(ECO_LIBS))

$(ECO_PLAN): $(ECO_BUILD)/plan.stamp
	python3 flow/eco/patch_plan.py --frozen $(BUILD)/alpm_top/synth.v --patched $(ECO_BUILD)/synth.v \
		--routed $(ECO_START).v --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) --lib $(ECO_LIBS) \
		--work $(ECO_BUILD)/compare --out $@ > $(ECO_BUILD)/plan.log 2>&1 || { tail -n 20 $(ECO_BUILD)/plan.log; exit 1; }
	grep -v rewire $(ECO_BUILD)/plan.log

# The ECO stage runs on the routed database with the top's views and settings: the edits, placement
# and routing in one stage (stats_route.odb), then repairs on the extracted wires in the next
# (stats.odb). Its databases are named apart from the level's own ECO stage, and the top's final
# stage copies stats.odb as final.odb. Each stage is redone when its inputs' content changes.
ECO_STAGE_ENV = ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START).odb ECO_PLAN=$(ECO_PLAN) PNR_DONT_USE="$(PNR_DONT_USE)"
ECO_SETTINGS := flow/eco/session.tcl flow/common/corners.tcl flow/top/route_settings.tcl $(SDC_FUNC)

eco-layout: eco-plan
	$(ECO_MAKE) FINAL_FROM=stats $(ECO_BUILD)/final.gds
	$(ECO_MAKE) eco-except

$(ECO_BUILD)/stats_route.stamp: $(ECO_PLAN) FORCE
	$(call stamp,$(ECO_PLAN) $(ECO_START).odb flow/eco/stats.tcl $(ECO_SETTINGS),$(CORNERS) $(PNR_DONT_USE) $(PNR_VERSION))

$(ECO_BUILD)/stats_route.odb: $(ECO_BUILD)/stats_route.stamp
	$(ECO_STAGE_ENV) $(PNR_RUN) -log $(ECO_BUILD)/stats.log flow/eco/stats.tcl > /dev/null || { tail -n 30 $(ECO_BUILD)/stats.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/stats.log

$(ECO_BUILD)/stats.stamp: $(ECO_BUILD)/stats_route.odb FORCE
	$(call stamp,$< flow/eco/stats_fix.tcl $(ECO_SETTINGS),$(CORNERS) $(PNR_DONT_USE) $(PNR_VERSION))

$(ECO_BUILD)/stats.odb: $(ECO_BUILD)/stats.stamp
	$(ECO_STAGE_ENV) $(PNR_RUN) -log $(ECO_BUILD)/stats_fix.log flow/eco/stats_fix.tcl > /dev/null || { tail -n 30 $(ECO_BUILD)/stats_fix.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/stats_fix.log

# Every start cell that the ECO removes is named under [frozen] except in the ECO's sign-off
# configuration. The list there is written by frozen_except.py from the stage's list; this check
# fails when the two differ.
ECO_SIGNOFF := signoff/alpm_top_stats.toml

.PHONY: eco-except eco-except-write
eco-except:
	python3 flow/eco/frozen_except.py --removed $(ECO_BUILD)/removed_cells.txt --config $(ECO_SIGNOFF)

eco-except-write:
	python3 flow/eco/frozen_except.py --removed $(ECO_BUILD)/removed_cells.txt --config $(ECO_SIGNOFF) --write

# the new cells alone on the routed top, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/reports/stats_cells.png

$(ECO_BUILD)/reports/stats_cells.png: $(ECO_BUILD)/final.def flow/eco/stats_picture.tcl
	$(MAKE) LEVEL=alpm_top eco-picture-run

eco-picture-run:
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_BUILD)/final.def NEW_CELLS=$(ECO_BUILD)/added_cells.txt PICTURE=$(ECO_BUILD)/reports/stats_cells.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco/stats_picture.tcl \
		> $(ECO_BUILD)/stats_picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/stats_picture.log; exit 1; }
	grep '^picture:' $(ECO_BUILD)/stats_picture.log

# the ECO'd top's abstracts for the hand-off, written as the top's are
.PHONY: eco-abstract
eco-abstract: eco-layout
	$(ECO_MAKE) FINAL_FROM=stats abstract

# The project's checks on the ECO'd top, as make signoff runs them on release 1.0's: scan shift
# with the new chain lengths, floorplan and SLVT share on the routed layout (the ECO has no placed
# stage of its own), flat timing and clock tree on its sign-off run, IR share, bench figures,
# withdrawn macro, notch, the frozen except list and the abstract's equality with release 1.0's.
ECO_RUN := $(BUILD)/signoff/$(ECO_NAME)
ECO_CHECKS := $(BUILD)/signoff/project/$(ECO_NAME)
ECO_CHECK_ENV = MEMORY_LEFS="$(call memory_view,fakeram_256x64,2)" MEMORY_LIBS="$(call memory_view,fakeram_256x64,3)"

.PHONY: eco-checks eco-scan-shift eco-floorplan eco-slvt eco-flat-timing eco-clock-tree eco-ir-share eco-figures \
	eco-withdrawn eco-notch eco-lef-equal

eco-checks:
	@mkdir -p $(ECO_CHECKS)
	status=0; \
	for check in eco-scan-shift eco-floorplan eco-slvt eco-flat-timing eco-clock-tree eco-ir-share eco-figures \
		eco-withdrawn eco-notch eco-except eco-lef-equal; do \
		$(MAKE) --no-print-directory LEVEL=alpm_top $$check || { echo "signoff: $$check FAIL"; status=1; }; \
	done; \
	exit $$status

eco-scan-shift: $(ECO_BUILD)/reports/scan_shift_chains.txt

$(ECO_BUILD)/reports/scan_shift_chains.txt: $(ECO_BUILD)/final.def $(BUILD)/alpm_partition/final.def scripts/scan_shift.sh tb/alpm_scan_shift_tb.sv
	sh scripts/scan_shift.sh alpm_top $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_shift "$(CELL_MODELS) tb/fakeram_256x64.sv" \
		$(BUILD)/alpm_partition/final.v $(ECO_BUILD)/reports/scan_chains.txt > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@
	tail -n 12 $@

eco-floorplan:
	LEVEL=alpm_top BUILD_LEVEL=$(ECO_BUILD) STAGES=flow/top PLACED_DEF=$(ECO_BUILD)/final.def $(PNR_RUN) \
		-log $(ECO_BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; status=$$?; \
		grep -E '^(PASS|FAIL|INFO|check_floorplan)|rror' $(ECO_BUILD)/check_floorplan.log; exit $$status

eco-slvt:
	tclsh scripts/check_slvt.tcl alpm_top $(ECO_BUILD)/final.def

eco-flat-timing:
	$(MAKE) --no-print-directory LEVEL=alpm_top flat-timing FLAT_TOP_RUN=$(ECO_RUN) FLAT_OUT=$(ECO_CHECKS)

eco-clock-tree:
	@mkdir -p $(ECO_CHECKS)
	LEVEL=alpm_top RUN=$(ECO_RUN) DATABASE=$(ECO_BUILD)/final.odb CLOCK_SDC=constraints/alpm_top_func.sdc \
		PARTITION_VIEWS=$(BUILD)/alpm_partition $(ECO_CHECK_ENV) \
		$(PNR_RUN) scripts/check_clock_tree.tcl > $(ECO_CHECKS)/clock_tree.log 2>&1; status=$$?; \
		grep '^check_clock_tree:' $(ECO_CHECKS)/clock_tree.log || { tail -n 20 $(ECO_CHECKS)/clock_tree.log; status=1; }; \
		exit $$status

eco-ir-share:
	$(PYTHON_EXE) scripts/check_ir_share.py $(BUILD)/signoff/alpm_partition/report.json $(ECO_RUN)/report.json

eco-figures:
	$(PYTHON_EXE) scripts/check_figures.py $(ECO_RUN)/report.json

eco-withdrawn:
	sh scripts/check_withdrawn_macro.sh $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds \
		$(ECO_BUILD)/alpm_top.lef $(ECO_BUILD)/alpm_top_slow.lib $(ECO_BUILD)/alpm_top_typical.lib $(ECO_BUILD)/alpm_top_fast.lib

eco-notch:
	$(MAKE) --no-print-directory LEVEL=alpm_top notch NOTCH_DEF=$(ECO_BUILD)/final.def NOTCH_GDS=$(ECO_BUILD)/final.gds

# the ECO'd top's abstract against release 1.0's: size, pins and obstructions
eco-lef-equal:
	$(PYTHON_EXE) scripts/check_lef_equal.py $(BUILD)/alpm_top/alpm_top.lef $(ECO_BUILD)/alpm_top.lef
