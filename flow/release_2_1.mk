# release 2.1: the STATS header's FULL_SEEN flag and design revision, made in metal with spares
# on release 2.0's routed top

R21 := alpm_top_2_1
R21_BUILD := $(BUILD)/$(R21)
R21_SRC := $(R21_BUILD)/src
R21_PATCHES := $(sort $(wildcard eco/*.patch))
R21_COPIED := rtl tb model tests

.PHONY: r21-src r21-synth

# The patches apply to a copy, so that rtl/ and the rest keep release 2.0 and make rebuilds its
# routed top, which is the start of the change.
r21-src: $(R21_SRC)/applied.stamp

$(R21_BUILD)/src.stamp: FORCE
	$(call stamp,$(R21_PATCHES) $(shell git ls-files $(R21_COPIED) 2>/dev/null || find $(R21_COPIED) -type f),$(R21_COPIED))

$(R21_SRC)/applied.stamp: $(R21_BUILD)/src.stamp
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r $(R21_COPIED) $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -p1 -s -d $(R21_SRC) < $$patch || exit 1; done
	touch $@

# the patched RTL, synthesized as the top is: the netlist that the changed top is proved against
R21_RTL = $(addprefix $(R21_SRC)/,$(alpm_top_RTL))
R21_MAKE = $(MAKE) LEVEL=alpm_top BUILD_LEVEL=$(R21_BUILD) RTL_FILES="$(R21_RTL)"

r21-synth: r21-src
	$(R21_MAKE) synth

# The start is release 2.0's routed top as make builds it from rtl/, and no other.
R21_START := $(BUILD)/alpm_top
R21_START_DEF_SHA := 263e20d6473d4075269f26c2b88a0aa5ece35cbd4f62d3cb0c41ff1521ab60b9
R21_SPARE_MAP := flow/top/spare_map_2_1.tcl

.PHONY: r21-start r21-start-check r21-route r21-layout r21-abstract

r21-start:
	$(MAKE) LEVEL=alpm_top final
	$(MAKE) --no-print-directory r21-start-check

r21-start-check:
	echo "$(R21_START_DEF_SHA)  $(R21_START)/final.def" | sha256sum -c --quiet \
		&& echo "r21: $(R21_START)/final.def is release 2.0's routed top PASS" \
		|| { echo "r21: $(R21_START)/final.def is not release 2.0's routed top FAIL"; exit 1; }

# The metal-only stage rewires spares by the change's map and routes the changed nets again.
$(R21_BUILD)/metal.stamp: FORCE
	$(call stamp,$(R21_START)/final.odb $(R21_START)/reports/scan_chains.txt $(R21_SPARE_MAP) flow/common/metal_fix.tcl \
		flow/common/corners.tcl flow/top/route_settings.tcl $(SDC_FUNC),$(CORNERS) $(PNR_VERSION))

$(R21_BUILD)/metal.odb: $(R21_BUILD)/metal.stamp
	START_DB=$(R21_START)/final.odb START_CHAINS=$(R21_START)/reports/scan_chains.txt SPARE_MAP=$(R21_SPARE_MAP) \
		$(PNR_RUN) -log $(R21_BUILD)/metal.log flow/common/metal_fix.tcl > /dev/null || { tail -n 30 $(R21_BUILD)/metal.log; exit 1; }
	grep '^metal fix:' $(R21_BUILD)/metal.log

# the routed layout, then its GDS with the partition's
r21-route: r21-start
	$(R21_MAKE) FINAL_FROM=metal final

r21-layout: r21-route
	$(R21_MAKE) FINAL_FROM=metal $(R21_BUILD)/final.gds

r21-abstract: r21-layout
	$(R21_MAKE) FINAL_FROM=metal abstract

.PHONY: r21-checks r21-scan-shift r21-floorplan r21-slvt r21-flat-timing r21-clock-tree r21-ir-share r21-figures \
	r21-withdrawn r21-notch r21-lef-equal r21-spares

# The project's checks on release 2.1's top, as make signoff runs them on release 2.0's: scan
# shift on the changed chain lengths, floorplan and SLVT share on the routed layout (the change has
# no placed stage of its own), flat timing and clock tree on its sign-off run, IR share, bench
# figures, withdrawn macro, notch, the spares by the plan and the map, and the abstract's
# equality with release 1.0's.
R21_RUN := $(BUILD)/signoff/$(R21)
R21_CHECKS := $(BUILD)/signoff/project/$(R21)

r21-checks:
	@mkdir -p $(R21_CHECKS)
	status=0; \
	for check in r21-scan-shift r21-floorplan r21-slvt r21-flat-timing r21-clock-tree r21-ir-share r21-figures \
		r21-withdrawn r21-notch r21-spares r21-lef-equal r21-timing mask-diff; do \
		$(MAKE) --no-print-directory LEVEL=alpm_top $$check || { echo "signoff: $$check FAIL"; status=1; }; \
	done; \
	exit $$status

r21-scan-shift: $(R21_BUILD)/reports/scan_shift_chains.txt

$(R21_BUILD)/reports/scan_shift_chains.txt: $(R21_BUILD)/final.def $(BUILD)/alpm_partition/final.def scripts/scan_shift.sh tb/alpm_scan_shift_tb.sv
	sh scripts/scan_shift.sh alpm_top $(R21_BUILD)/final.v $(R21_BUILD)/scan_shift "$(CELL_MODELS) tb/fakeram_256x64.sv" \
		$(BUILD)/alpm_partition/final.v $(R21_BUILD)/reports/scan_chains.txt > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@
	tail -n 12 $@

r21-floorplan:
	LEVEL=alpm_top BUILD_LEVEL=$(R21_BUILD) STAGES=flow/top PLACED_DEF=$(R21_BUILD)/final.def $(PNR_RUN) \
		-log $(R21_BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; status=$$?; \
		grep -E '^(PASS|FAIL|INFO|check_floorplan)|rror' $(R21_BUILD)/check_floorplan.log; exit $$status

r21-slvt:
	tclsh scripts/check_slvt.tcl alpm_top $(R21_BUILD)/final.def

r21-flat-timing:
	$(MAKE) --no-print-directory LEVEL=alpm_top flat-timing FLAT_TOP_RUN=$(R21_RUN) FLAT_OUT=$(R21_CHECKS)

r21-clock-tree:
	@mkdir -p $(R21_CHECKS)
	LEVEL=alpm_top RUN=$(R21_RUN) DATABASE=$(R21_BUILD)/final.odb CLOCK_SDC=constraints/alpm_top_func.sdc \
		PARTITION_VIEWS=$(BUILD)/alpm_partition $(CHECK_ENV) \
		$(PNR_RUN) scripts/check_clock_tree.tcl > $(R21_CHECKS)/clock_tree.log 2>&1; status=$$?; \
		grep '^check_clock_tree:' $(R21_CHECKS)/clock_tree.log || { tail -n 20 $(R21_CHECKS)/clock_tree.log; status=1; }; \
		exit $$status

r21-ir-share:
	$(PYTHON_EXE) scripts/check_ir_share.py $(SIGNOFF_OUT)/alpm_partition/report.json $(R21_RUN)/report.json

r21-figures:
	$(PYTHON_EXE) scripts/check_figures.py $(R21_RUN)/report.json

r21-withdrawn:
	sh scripts/check_withdrawn_macro.sh $(R21_BUILD)/synth.v $(R21_BUILD)/final.v $(R21_BUILD)/final.def $(R21_BUILD)/final.gds \
		$(R21_BUILD)/alpm_top.lef $(R21_BUILD)/alpm_top_slow.lib $(R21_BUILD)/alpm_top_typical.lib $(R21_BUILD)/alpm_top_fast.lib

r21-notch:
	$(MAKE) --no-print-directory LEVEL=alpm_top notch NOTCH_DEF=$(R21_BUILD)/final.def NOTCH_GDS=$(R21_BUILD)/final.gds

# unused spares by the plan, used ones by the change's map, on the routed layout
r21-spares:
	$(MAKE) --no-print-directory LEVEL=alpm_top BUILD_LEVEL=$(R21_BUILD) check-spares SPARES_DB=$(R21_BUILD)/final.odb \
		SPARE_MAP=$(R21_SPARE_MAP)

r21-lef-equal:
	@mkdir -p $(R21_CHECKS)
	$(PYTHON_EXE) scripts/check_lef_equal.py views/release_1_0/alpm_top.lef $(R21_BUILD)/alpm_top.lef > $(R21_CHECKS)/lef_equal.txt; \
		status=$$?; cat $(R21_CHECKS)/lef_equal.txt; exit $$status

# the used spares and the rerouted wires, for the run record
.PHONY: r21-picture
r21-picture: $(R21_BUILD)/reports/metal.png

$(R21_BUILD)/reports/metal.png: $(R21_BUILD)/final.def flow/common/metal_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(R21_BUILD)/final.def PLAN=$(R21_BUILD)/reports/metal_plan.txt PICTURE=$@ \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/metal_picture.tcl \
		> $(R21_BUILD)/metal_picture.log 2>&1 || { tail -n 20 $(R21_BUILD)/metal_picture.log; exit 1; }
	grep '^picture:' $(R21_BUILD)/metal_picture.log

# setup at SS and hold at FF on every endpoint behind a rerouted net, in release 2.1's sign-off run
# and release 2.0's, one corner and mode a session; the change finds the endpoints
R21_START_RUN ?= $(SIGNOFF_OUT)/alpm_top
R21_TIMING := $(R21_CHECKS)/change_timing
.PHONY: r21-timing

r21-timing:
	@mkdir -p $(R21_TIMING)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
		for side in change start; do \
			run=$$([ $$side = change ] && echo $(R21_RUN) || echo $(R21_START_RUN)); \
			find=$$([ $$side = change ] && [ $$corner = slow ] && echo 1 || echo 0); \
			RUN=$$run CORNER=$$corner MODE=$$mode PLAN=$(R21_BUILD)/reports/metal_plan.txt FIND=$$find \
			ENDPOINTS=$(R21_TIMING)/endpoints_$$mode.txt OUT=$(R21_TIMING)/$${side}_$${mode}_$$corner.txt \
			PARTITION_VIEWS=$(BUILD)/alpm_partition $(CHECK_ENV) $(PNR_RUN) scripts/change_timing.tcl \
			> $(R21_TIMING)/$${side}_$${mode}_$$corner.log 2>&1 || { tail -n 5 $(R21_TIMING)/$${side}_$${mode}_$$corner.log; status=1; }; \
		done; \
		$(PYTHON_EXE) scripts/compare_change_timing.py "$$mode $$corner" $(R21_TIMING)/start_$${mode}_$$corner.txt \
			$(R21_TIMING)/change_$${mode}_$$corner.txt || status=1; \
	done; done; \
	exit $$status
