LEVEL ?= alpm_partition
# A derivative builds the same module from other design files, in a folder of its own: VARIANT=wide
# builds the partition of the wide-memory derivative in build/alpm_partition_wide.
VARIANT ?=
CONFIG := $(LEVEL)$(if $(VARIANT),_$(VARIANT))
THREADS ?= 4
BUILD := build
BUILD_LEVEL := $(BUILD)/$(CONFIG)
KIT := $(BUILD)/kit
TOOLS := tools
PLATFORM := $(FLOW_HOME)/platforms/asap7
SDC_HELPER := /opt/signoff/sdc.tcl

include $(TOOLS)/flow.mk

# kit: slow-corner standard cells, RVT first since the first library sets the units
VT_LIST := R L SL
CELL_GROUPS := AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
	OA_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib SIMPLE_%VT_SS_nldm_211120.lib.gz
CELL_LIBS := $(foreach vt,$(VT_LIST),$(foreach group,$(CELL_GROUPS),\
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
SLOW_CELL_LIBS := $(CELL_LIBS)
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SETRC := $(PLATFORM)/setRC.tcl
TRACKS := $(PLATFORM)/openRoad/make_tracks.tcl

# Small drives crowd the pins, and DFFHQx4 has no scan twin, so the scan swap could not take it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
PNR_DONT_USE := $(DONT_USE) ICG*

# memory views come only from the kit's list
MEMORY_LIST := $(KIT)/memories.tsv
memory_view = $(shell awk -v name=$(1) '$$1 == name { print $$$(2) }' $(MEMORY_LIST))

# levels
alpm_partition_MEMORIES := fakeram_256x64
alpm_partition_RTL := rtl/alpm_pkg.sv rtl/alpm_partition.sv rtl/alpm_bucket_memory.sv \
	rtl/alpm_match_lane.sv rtl/alpm_match_select.sv rtl/alpm_sort_network.sv \
	rtl/alpm_sort_stage.sv rtl/alpm_sort_layer.sv rtl/alpm_sort_exchange.sv \
	rtl/alpm_readback.sv rtl/sram_256x64.sv rtl/clock_gate.sv
alpm_partition_STAGES := flow/partition
alpm_partition_MODELS := tb/fakeram_256x64.sv

# further levels and derivatives define their own NAME_MEMORIES, NAME_RTL, NAME_STAGES and NAME_MODELS
# here; a derivative's NAME_BASE_STAGES holds the stage scripts that it shares with its level
-include $(wildcard flow/*.mk)

MEMORIES = $($(CONFIG)_MEMORIES)
RTL_FILES = $($(CONFIG)_RTL)
STAGES = $($(CONFIG)_STAGES)
BASE_STAGES = $($(CONFIG)_BASE_STAGES)
MEMORY_MODELS = $(or $($(CONFIG)_MODELS),tb/fakeram_256x64.sv)
# the sign-off configuration whose extraction the views are timed on
SIGNOFF_CONFIG = signoff/$(if $(VARIANT),$(CONFIG),$(LEVEL)_1200).toml
# a stage's script: the level's own, else the shared one of a derivative's level, else the common one
SHARED_STAGE_FILES = $(if $(BASE_STAGES),$(sort $(wildcard $(BASE_STAGES)/*.tcl)))
stage_script = $(firstword $(wildcard $(STAGES)/$(1).tcl $(if $(BASE_STAGES),$(BASE_STAGES)/$(1).tcl)) flow/common/$(1).tcl)
# a configuration without constraints of its own names the ones it takes
SDC_NAME := $(or $($(CONFIG)_SDC_NAME),$(CONFIG))
SDC_FUNC := constraints/$(SDC_NAME)_func.sdc
SDC_SHIFT := constraints/$(SDC_NAME)_shift.sdc
MACRO_LEFS = $(foreach name,$(MEMORIES),$(call memory_view,$(name),2))
MACRO_LIBS = $(foreach name,$(MEMORIES),$(call memory_view,$(name),3))

# content stamps: a stage reruns when the hash of its inputs and settings changes
hash_of = { sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64
define stamp
	@mkdir -p $(dir $@)
	@$(call hash_of,$(1),$(2)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# core_clk period in ps, read by the functional SDCs
PERIOD ?= 833

# corners of the stages from the clock tree on
CORNERS ?= slow fast

export PERIOD LEVEL THREADS PLATFORM TECH_LEF SETRC TRACKS SDC_HELPER CORNERS
export CELL_LIBS CELL_LEFS MACRO_LIBS MACRO_LEFS RTL_FILES
export SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS
export SDC_FUNC SDC_SHIFT
export BUILD_LEVEL STAGES BASE_STAGES

.PHONY: kit synth floorplan pdn place spares cts route final gds abstract scan-shift signoff ci ci-level check-flow equivalence early \
	withdrawn clean-level FORCE
.DELETE_ON_ERROR:

# kit
kit: $(MEMORY_LIST)

$(KIT)/setup.stamp: FORCE
	$(call stamp,flow/kit/setup.tcl $(PLATFORM)/lef/*.lef $(PLATFORM)/lib/NLDM/fake*.lib,$(PLATFORM))

$(MEMORY_LIST): $(KIT)/setup.stamp
	tclsh flow/kit/setup.tcl $(PLATFORM) $(KIT)

# synthesis
synth: $(BUILD_LEVEL)/synth.v

$(BUILD_LEVEL)/synth.stamp: $(MEMORY_LIST) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(TOOLS)/synth.tcl $(TOOLS)/flow.mk $(MACRO_LIBS),$(VT_LIST) $(DONT_USE) $(SYNTH_VERSION))

$(BUILD_LEVEL)/synth.v: $(BUILD_LEVEL)/synth.stamp
	@mkdir -p $(BUILD_LEVEL)/reports
	cp $(SDC_FUNC) $(BUILD_LEVEL)/synth.sdc
	DESIGN=$(LEVEL) OUT_DIR=$(BUILD_LEVEL) DONT_USE="$(DONT_USE)" \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SDC=$(SDC_FUNC) \
	$(SYNTH_RUN) > $(BUILD_LEVEL)/synth.log 2>&1 || { tail -n 20 $(BUILD_LEVEL)/synth.log; exit 1; }
	tclsh scripts/count_cells.tcl $@ $(CELL_LEFS) $(MACRO_LEFS) > $(BUILD_LEVEL)/reports/synth_count.txt
	cat $(BUILD_LEVEL)/reports/synth_count.txt

# layout stages: each reads the checkpoint before it
PNR_STAGE = PNR_DONT_USE="$(PNR_DONT_USE)" $(PNR_RUN) -log $(BUILD_LEVEL)/$(1).log $(call stage_script,$(1)) \
	> /dev/null || { tail -n 30 $(BUILD_LEVEL)/$(1).log; exit 1; }

floorplan: $(BUILD_LEVEL)/floorplan.odb
pdn: $(BUILD_LEVEL)/pdn.odb
place: $(BUILD_LEVEL)/place.odb

$(BUILD_LEVEL)/floorplan.stamp: $(BUILD_LEVEL)/synth.v FORCE
	$(call stamp,$< $(SHARED_STAGE_FILES) $(SDC_FUNC) $(call stage_script,floorplan) flow/common/scan_swap.tcl flow/common/views.tcl $(MACRO_LEFS) $(wildcard views/release_1_0/$(LEVEL).lef),$(PNR_DONT_USE) $(PNR_VERSION))

$(BUILD_LEVEL)/floorplan.odb: $(BUILD_LEVEL)/floorplan.stamp
	$(call PNR_STAGE,floorplan)

$(BUILD_LEVEL)/pdn.stamp: $(BUILD_LEVEL)/floorplan.odb FORCE
	$(call stamp,$< $(SHARED_STAGE_FILES) $(call stage_script,pdn) flow/common/views.tcl,$(PNR_VERSION))

$(BUILD_LEVEL)/pdn.odb: $(BUILD_LEVEL)/pdn.stamp
	$(call PNR_STAGE,pdn)

$(BUILD_LEVEL)/place.stamp: $(BUILD_LEVEL)/pdn.odb FORCE
	$(call stamp,$< $(SHARED_STAGE_FILES) $(SDC_FUNC) $(call stage_script,place) $(call stage_script,scan_stitch) flow/common/views.tcl flow/common/picture.tcl,$(PNR_DONT_USE) $(PNR_VERSION))

$(BUILD_LEVEL)/place.odb: $(BUILD_LEVEL)/place.stamp
	$(call PNR_STAGE,place)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl \
		> $(BUILD_LEVEL)/picture.log 2>&1 || { tail -n 20 $(BUILD_LEVEL)/picture.log; exit 1; }
	sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD_LEVEL)/picture.log > $(BUILD_LEVEL)/reports/place_congestion.txt
	test -s $(BUILD_LEVEL)/reports/place_congestion.txt

# spare cells after placement, by the level's plan, legalized among the placed cells
spares: $(BUILD_LEVEL)/spares.odb

$(BUILD_LEVEL)/spares.stamp: $(BUILD_LEVEL)/place.odb FORCE
	$(call stamp,$< $(SHARED_STAGE_FILES) $(SDC_FUNC) flow/common/spares.tcl flow/common/spare_sets.tcl $(call stage_script,spare_plan) flow/common/views.tcl,$(PNR_VERSION))

$(BUILD_LEVEL)/spares.odb: $(BUILD_LEVEL)/spares.stamp
	$(call PNR_STAGE,spares)
	cat $(BUILD_LEVEL)/reports/spares.txt

cts: $(BUILD_LEVEL)/cts.odb
route: $(BUILD_LEVEL)/route.odb

$(BUILD_LEVEL)/cts.stamp: $(BUILD_LEVEL)/spares.odb FORCE
	$(call stamp,$< $(SHARED_STAGE_FILES) $(SDC_FUNC) $(SDC_HELPER) $(call stage_script,cts) $(wildcard $(STAGES)/clock_taps.tcl $(STAGES)/budgets.tcl) flow/common/port_buffers.tcl \
		flow/common/clock_tree.tcl flow/common/clock_arrival.tcl flow/common/cts_reports.tcl flow/common/corners.tcl,$(CORNERS) $(PNR_DONT_USE) $(PNR_VERSION))

$(BUILD_LEVEL)/cts.odb: $(BUILD_LEVEL)/cts.stamp
	$(call PNR_STAGE,cts)

$(BUILD_LEVEL)/route.stamp: $(BUILD_LEVEL)/cts.odb FORCE
	$(call stamp,$< $(SHARED_STAGE_FILES) $(SDC_FUNC) $(SDC_HELPER) flow/common/route.tcl $(STAGES)/route_settings.tcl \
		$(wildcard $(STAGES)/budgets.tcl $(STAGES)/clock_taps.tcl) $(if $(wildcard $(STAGES)/budgets.tcl),flow/common/clock_arrival.tcl) flow/common/corners.tcl,$(CORNERS) $(PNR_DONT_USE) $(PNR_VERSION))

$(BUILD_LEVEL)/route.odb: $(BUILD_LEVEL)/route.stamp
	$(call PNR_STAGE,route)

# The ECO stage runs on the routed database where a level sets ECO=1 (the top, which sizes its clock
# taps there) or where a sign-off run showed violations.
ECO ?= 0
FINAL_FROM := $(if $(filter 1,$(ECO)),eco,route)
# a configuration without a layout of its own names the one it takes
FINAL_SOURCE ?= $(BUILD_LEVEL)/$(FINAL_FROM)

$(BUILD_LEVEL)/eco.stamp: $(BUILD_LEVEL)/route.odb FORCE
	$(call stamp,$< $(SHARED_STAGE_FILES) $(SDC_FUNC) $(SDC_HELPER) flow/common/eco.tcl $(STAGES)/route_settings.tcl $(wildcard $(STAGES)/eco_clock.tcl $(STAGES)/clock_taps.tcl $(STAGES)/budgets.tcl) \
		$(if $(wildcard $(STAGES)/clock_taps.tcl),flow/common/clock_arrival.tcl) flow/common/corners.tcl,$(CORNERS) $(PNR_DONT_USE) $(PNR_VERSION))

$(BUILD_LEVEL)/eco.odb: $(BUILD_LEVEL)/eco.stamp
	$(call PNR_STAGE,eco)

final: $(BUILD_LEVEL)/final.def

$(BUILD_LEVEL)/final.stamp: $(FINAL_SOURCE).odb FORCE
	$(call stamp,$<,$(FINAL_FROM))

$(BUILD_LEVEL)/final.def: $(BUILD_LEVEL)/final.stamp
	@mkdir -p $(BUILD_LEVEL)/reports
	for kind in odb def v; do cp $(FINAL_SOURCE).$$kind $(BUILD_LEVEL)/final.$$kind; done
	sh scripts/check_withdrawn_macro.sh $(BUILD_LEVEL)/final.v $(BUILD_LEVEL)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD_LEVEL)/final.def PICTURE=$(BUILD_LEVEL)/reports/final.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/final_picture.tcl \
		> $(BUILD_LEVEL)/final_picture.log 2>&1 || { tail -n 20 $(BUILD_LEVEL)/final_picture.log; exit 1; }
	convert $(BUILD_LEVEL)/reports/final.png -resize 480x -colors 32 -strip $(BUILD_LEVEL)/reports/final_small.png
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD_LEVEL)/final.def PICTURE=$(BUILD_LEVEL)/reports/spares.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/spares_picture.tcl \
		> $(BUILD_LEVEL)/spares_picture.log 2>&1 || { tail -n 20 $(BUILD_LEVEL)/spares_picture.log; exit 1; }
	convert $(BUILD_LEVEL)/reports/spares.png -resize 480x -colors 32 -strip $(BUILD_LEVEL)/reports/spares_small.png

# GDS: the routed DEF merged with the cells' own layout; macros without layout stay empty cells
gds: $(BUILD_LEVEL)/final.gds

$(BUILD_LEVEL)/final.gds: $(BUILD_LEVEL)/final.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --top $(LEVEL) --tech $(LAYER_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --out $@ \
		> $(BUILD_LEVEL)/gds.log 2>&1 || { tail -n 20 $(BUILD_LEVEL)/gds.log; exit 1; }
	tail -n 3 $(BUILD_LEVEL)/gds.log
	sh scripts/check_withdrawn_macro.sh $@

# abstracts: the LEF, and one timing view a corner, each written in a session of its own
ABSTRACT_CORNERS := slow typical fast
ABSTRACT_SDC := $(BUILD_LEVEL)/abstract.sdc
abstract: $(BUILD_LEVEL)/$(LEVEL).lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD_LEVEL)/$(LEVEL)_$(corner).lib)

# a level with an outline of its own shapes its LEF in its own script
ABSTRACT_LEF_SCRIPT := $(or $(wildcard $(STAGES)/abstract_lef.tcl),flow/common/abstract_lef.tcl)

$(BUILD_LEVEL)/$(LEVEL).lef: $(BUILD_LEVEL)/final.def $(ABSTRACT_LEF_SCRIPT)
	$(PNR_RUN) -log $(BUILD_LEVEL)/abstract_lef.log $(ABSTRACT_LEF_SCRIPT) > /dev/null \
		|| { tail -n 30 $(BUILD_LEVEL)/abstract_lef.log; exit 1; }

# The views leave the clock port's driver out, which would otherwise enter every arc.
$(ABSTRACT_SDC): $(SDC_FUNC)
	grep -v set_driving_cell $< > $@

# Sign-off's extraction of the routed layout, in a folder of its own, which the views are timed on.
VIEW_EXTRACTION := $(BUILD_LEVEL)/extraction
VIEW_SPEF = $(VIEW_EXTRACTION)/parasitics/$(subst slow,SS,$(subst typical,TT,$(subst fast,FF,$(1)))).spef

$(VIEW_EXTRACTION)/parasitics/SS.spef: $(BUILD_LEVEL)/final.def $(BUILD_LEVEL)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(VIEW_EXTRACTION) > $(BUILD_LEVEL)/extraction.log 2>&1 \
		|| { tail -n 20 $(BUILD_LEVEL)/extraction.log; exit 1; }
	for corner in SS TT FF; do test -s $(VIEW_EXTRACTION)/parasitics/$$corner.spef || exit 1; done

$(BUILD_LEVEL)/$(LEVEL)_%.lib: $(BUILD_LEVEL)/final.def $(VIEW_EXTRACTION)/parasitics/SS.spef $(ABSTRACT_SDC) flow/common/abstract_lib.tcl flow/common/corners.tcl
	CORNERS=$* ABSTRACT_SDC=$(ABSTRACT_SDC) VIEW_SPEF=$(call VIEW_SPEF,$*) $(PNR_RUN) -log $(BUILD_LEVEL)/abstract_$*.log flow/common/abstract_lib.tcl \
		> /dev/null || { tail -n 30 $(BUILD_LEVEL)/abstract_$*.log; exit 1; }

# scan shift through every chain of the routed netlist
scan-shift: $(BUILD_LEVEL)/reports/scan_shift.txt

$(BUILD_LEVEL)/reports/scan_shift.txt: $(BUILD_LEVEL)/final.def scripts/scan_shift.sh tb/alpm_scan_shift_tb.sv
	sh scripts/scan_shift.sh $(LEVEL) $(BUILD_LEVEL)/final.v $(BUILD_LEVEL)/scan_shift "$(CELL_MODELS) $(MEMORY_MODELS)" > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	mv $@.log $@
	tail -n 5 $@

# CI: the partition through placement and its spares, with the flow's checks, equivalence and the early sign-off
ci:
	sh scripts/ci.sh

ci-level: check-flow equivalence early check-floorplan check-slvt check-spares

# floorplan, scan and SLVT targets held on the placed layout of a level, with its spares
PLACED_DEF ?= $(BUILD_LEVEL)/spares.def
.PHONY: check-floorplan check-slvt top-checks

check-floorplan: $(BUILD_LEVEL)/spares.odb
	STAGES=$(STAGES) BASE_STAGES=$(BASE_STAGES) PLACED_DEF=$(PLACED_DEF) $(PNR_RUN) -log $(BUILD_LEVEL)/check_floorplan.log \
		scripts/check_floorplan.tcl > /dev/null; status=$$?; \
		grep -E '^(PASS|FAIL|INFO|check_floorplan)|rror' $(BUILD_LEVEL)/check_floorplan.log; exit $$status

check-slvt: $(BUILD_LEVEL)/spares.odb
	tclsh scripts/check_slvt.tcl $(LEVEL) $(PLACED_DEF)

top-checks:
	$(MAKE) LEVEL=alpm_top check-floorplan check-slvt

check-flow: $(BUILD_LEVEL)/spares.odb
	$(call PNR_STAGE,check_place)
	tclsh scripts/check_flow_logs.tcl "$(PNR_LOG_FAILURES)" $(BUILD_LEVEL)/floorplan.log $(BUILD_LEVEL)/pdn.log \
		$(BUILD_LEVEL)/place.log $(BUILD_LEVEL)/spares.log $(BUILD_LEVEL)/check_place.log
	sh scripts/check_withdrawn_macro.sh $(BUILD_LEVEL)/synth.v $(BUILD_LEVEL)/spares.v $(BUILD_LEVEL)/spares.def

equivalence: $(BUILD_LEVEL)/spares.odb
	$(EQUIV_CHECK) $(LEVEL) $(BUILD_LEVEL) "$(RTL_FILES)" $(BUILD_LEVEL)/spares.v

early: $(BUILD_LEVEL)/spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_LEVEL)/spares.def

withdrawn:
	sh scripts/check_withdrawn_macro.sh $(wildcard $(BUILD_LEVEL)/*.v $(BUILD_LEVEL)/*.def $(BUILD_LEVEL)/*.gds)

clean-level:
	rm -rf $(BUILD_LEVEL)

# worst slack of each path class of the timing plan, on a level's database
CLASS_DB ?= $(BUILD_LEVEL)/place.odb
CLASS_SPEF ?=
CLASS_LOG ?= $(BUILD_LEVEL)/path_classes.log
.PHONY: path-classes

path-classes:
	DATABASE=$(CLASS_DB) SPEF=$(CLASS_SPEF) $(PNR_RUN) -log $(CLASS_LOG) scripts/path_classes.tcl > /dev/null \
		|| { tail -n 20 $(CLASS_LOG); exit 1; }
	grep '^path_classes:' $(CLASS_LOG)

# global-route congestion of a routed level, over a band of x (um) and as a heat map
CONGESTION_BAND ?= 35.41 41.0
.PHONY: congestion-map

congestion-map: $(BUILD_LEVEL)/route.odb
	DATABASE=$< BAND="$(CONGESTION_BAND)" PICTURE=$(BUILD_LEVEL)/reports/congestion.ppm $(PNR_RUN) \
		-log $(BUILD_LEVEL)/congestion_map.log scripts/congestion_map.tcl > /dev/null || { tail -n 20 $(BUILD_LEVEL)/congestion_map.log; exit 1; }
	convert $(BUILD_LEVEL)/reports/congestion.ppm $(BUILD_LEVEL)/reports/congestion.png
	sed -n '/^congestion_map: band/,$$p' $(BUILD_LEVEL)/congestion_map.log | grep -v '^generated-by' | tee $(BUILD_LEVEL)/reports/congestion.txt
