# sign-off of both levels: layouts from the checkout, the command on each, then the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff
CHECKS_OUT := $(SIGNOFF_OUT)/project
PARTITION_ECO ?= $(ECO)
TOP_ECO ?= 1
SIGNOFF_CLEAN ?= 0
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_MEMORY = fakeram_256x64 $(if $(VARIANT),$(alpm_partition_$(VARIANT)_MEMORIES))

# Each check judges one slice: the standard one, or with VARIANT the derivative's levels, whose
# builds and runs are named after the configuration.
SLICE := $(if $(VARIANT),_$(VARIANT))
PARTITION_BUILD := $(BUILD)/alpm_partition$(SLICE)
TOP_BUILD := $(BUILD)/alpm_top$(SLICE)
PARTITION_RUN := $(SIGNOFF_OUT)/alpm_partition$(SLICE)
TOP_RUN := $(SIGNOFF_OUT)/alpm_top$(SLICE)
PARTITION_ABSTRACT_SDC := $(PARTITION_BUILD)/abstract.sdc
CHECKS_SLICE := $(CHECKS_OUT)$(if $(VARIANT),/$(VARIANT))

# The project's checks read the memories' views alone, never the levels' macro lists, since the
# top's list holds the partition's abstract and flat timing must read its netlist instead.
CHECK_ENV = MEMORY_LEFS="$(foreach name,$(SIGNOFF_MEMORY),$(call memory_view,$(name),2))" \
	MEMORY_LIBS="$(foreach name,$(SIGNOFF_MEMORY),$(call memory_view,$(name),3))"

.PHONY: signoff-levels signoff-runs signoff-checks flat-timing clock-tree clock-slew partition-budgets ir-share figures withdrawn-all notch lef-equal

# The runs and both tops' checks all go on when one of them fails, so that one pass shows every
# open item, and the target fails at the end.
signoff:
	$(MAKE) signoff-levels
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

# layouts to GDS, the partition and its abstracts first, then the top's; then the derivative's
# partition, and its top, which is the standard top's layout with the derivative's partitions
SIGNOFF_VARIANTS ?= wide

signoff-levels:
	if [ "$(SIGNOFF_CLEAN)" = 1 ]; then rm -rf $(BUILD)/alpm_partition $(BUILD)/alpm_top \
		$(foreach variant,$(SIGNOFF_VARIANTS),$(BUILD)/alpm_partition_$(variant) $(BUILD)/alpm_top_$(variant)); fi
	$(MAKE) LEVEL=alpm_partition ECO=$(PARTITION_ECO) kit gds abstract
	$(MAKE) LEVEL=alpm_top ECO=$(TOP_ECO) gds abstract
	for variant in $(SIGNOFF_VARIANTS); do \
		$(MAKE) LEVEL=alpm_partition VARIANT=$$variant ECO=$(PARTITION_ECO) gds abstract || exit 1; \
		$(MAKE) LEVEL=alpm_top VARIANT=$$variant gds abstract || exit 1; \
	done

# The command runs one level at a time. Each level is run even when the other fails, so that one
# pass shows every open item, and the target fails at the end.
# The standard slice and each derivative run side by side, each partition ahead of its top.
.PHONY: signoff-runs-standard $(foreach variant,$(SIGNOFF_VARIANTS),signoff-runs-$(variant))

signoff-runs:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -j $(words standard $(SIGNOFF_VARIANTS)) signoff-runs-standard \
		$(foreach variant,$(SIGNOFF_VARIANTS),signoff-runs-$(variant))

signoff-runs-standard:
	status=0; \
	for level in alpm_partition alpm_top; do \
		signoff run signoff/$${level}_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level \
			> $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
		tail -n 3 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	exit $$status

$(foreach variant,$(SIGNOFF_VARIANTS),signoff-runs-$(variant)):
	status=0; \
	for level in alpm_partition alpm_top; do \
		config=$${level}_$(patsubst signoff-runs-%,%,$@); \
		signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$config \
			> $(SIGNOFF_OUT)/$$config.log 2>&1 || status=1; \
		tail -n 3 $(SIGNOFF_OUT)/$$config.log; \
	done; \
	exit $$status

signoff-checks:
	@mkdir -p $(CHECKS_OUT)
	status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
		$(MAKE) --no-print-directory VARIANT=$$variant signoff-checks-variant || status=1; \
	done; \
	for check in scan-shift check-floorplan check-slvt flat-timing clock-tree clock-slew partition-budgets ir-share figures withdrawn-all notch; do \
		$(MAKE) --no-print-directory LEVEL=alpm_partition $$check || { echo "signoff: $$check FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory LEVEL=alpm_top top-scan-shift || { echo "signoff: top-scan-shift FAIL"; status=1; }; \
	$(MAKE) --no-print-directory LEVEL=alpm_top check-floorplan check-slvt PLACED_DEF=$(BUILD)/alpm_top/spares.def \
		|| { echo "signoff: top floorplan and SLVT FAIL"; status=1; }; \
	$(MAKE) --no-print-directory mutant-proofs || { echo "signoff: mutant-proofs FAIL"; status=1; }; \
	$(MAKE) --no-print-directory reset-phase || { echo "signoff: reset-phase FAIL"; status=1; }; \
	for level in alpm_partition alpm_top; do \
		$(MAKE) --no-print-directory LEVEL=$$level lef-equal || { echo "signoff: $$level lef-equal FAIL"; status=1; }; \
		$(MAKE) --no-print-directory LEVEL=$$level check-spares || { echo "signoff: $$level placed check-spares FAIL"; status=1; }; \
		$(MAKE) --no-print-directory LEVEL=$$level check-spares SPARES_DB=$(BUILD)/$$level/final.odb \
			|| { echo "signoff: $$level check-spares FAIL"; status=1; }; \
	done; \
	exit $$status

# the derivative's checks: its partition alone, and the standard top's layout with its partitions
.PHONY: signoff-checks-variant

signoff-checks-variant:
	@mkdir -p $(CHECKS_SLICE)
	status=0; \
	$(MAKE) --no-print-directory LEVEL=alpm_partition scan-shift check-floorplan check-slvt || { echo "signoff: $(VARIANT) partition scan-shift, floorplan and SLVT FAIL"; status=1; }; \
	for check in flat-timing clock-tree clock-slew partition-budgets view-latency ir-share figures withdrawn-all notch; do \
		$(MAKE) --no-print-directory LEVEL=alpm_partition $$check || { echo "signoff: $(VARIANT) $$check FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory LEVEL=alpm_top top-scan-shift || { echo "signoff: $(VARIANT) top-scan-shift FAIL"; status=1; }; \
	for level in alpm_partition alpm_top; do \
		$(MAKE) --no-print-directory LEVEL=$$level lef-equal || { echo "signoff: $(VARIANT) $$level lef-equal FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory LEVEL=alpm_partition check-spares || { echo "signoff: $(VARIANT) placed check-spares FAIL"; status=1; }; \
	$(MAKE) --no-print-directory LEVEL=alpm_partition check-spares SPARES_DB=$(PARTITION_BUILD)/final.odb \
		|| { echo "signoff: $(VARIANT) check-spares FAIL"; status=1; }; \
	exit $$status

# Each level's abstract must equal release 1.0's in size, pins and obstructions, so that the chip
# takes a later release as a drop-in. The released abstracts are kept in views/release_1_0.
RELEASED_LEF = views/release_1_0/$(LEVEL).lef

lef-equal: $(BUILD_LEVEL)/$(LEVEL).lef
	@mkdir -p $(CHECKS_SLICE)
	$(PYTHON_EXE) scripts/check_lef_equal.py $(RELEASED_LEF) $< > $(CHECKS_SLICE)/lef_equal_$(LEVEL).txt; \
		status=$$?; cat $(CHECKS_SLICE)/lef_equal_$(LEVEL).txt; exit $$status

# flat timing of the top with its four partitions, on the command's netlists and parasitics, set
# against each level timed alone, the top through the partition's views; FLAT_TOP_RUN and
# FLAT_OUT name another top's run and folder
FLAT_TOP_RUN ?= $(TOP_RUN)
FLAT_OUT ?= $(CHECKS_SLICE)

flat-timing:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift; do \
		for scope in top partition flat; do \
			SCOPE=$$scope MODE=$$mode TOP_RUN=$(FLAT_TOP_RUN) PARTITION_RUN=$(PARTITION_RUN) \
			PARTITION_VIEWS=$(PARTITION_VIEWS) REPORTS=$(FLAT_OUT)/flat_timing $(CHECK_ENV) \
			$(if $(VARIANT),PARTITION_SDC_PREFIX=constraints/alpm_partition$(SLICE) PARTITION_MACROS="$(alpm_partition$(SLICE)_MEMORIES)") \
			$(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_OUT)/flat_timing_$${scope}_$$mode.log 2>&1 || status=1; \
		done; \
		grep -h '^flat_timing:' $(FLAT_OUT)/flat_timing_*_$$mode.log || { tail -n 20 $(FLAT_OUT)/flat_timing_flat_$$mode.log; status=1; }; \
	done; \
	exit $$status

# The partition is timed from the view's own constraints, without the clock port's driver.
clock-tree:
	@mkdir -p $(CHECKS_SLICE)
	status=0; \
	for level in alpm_partition alpm_top; do \
		sdc=$$([ $$level = alpm_partition ] && echo $(PARTITION_ABSTRACT_SDC) || echo constraints/alpm_top_func.sdc); \
		LEVEL=$$level RUN=$(SIGNOFF_OUT)/$${level}$(SLICE) DATABASE=$(BUILD)/$${level}$(SLICE)/final.odb CLOCK_SDC=$$sdc \
		PARTITION_VIEWS=$(PARTITION_BUILD) $(CHECK_ENV) \
		$(PNR_RUN) scripts/check_clock_tree.tcl > $(CHECKS_SLICE)/clock_tree_$$level.log 2>&1 || status=1; \
		grep '^check_clock_tree:' $(CHECKS_SLICE)/clock_tree_$$level.log || { tail -n 20 $(CHECKS_SLICE)/clock_tree_$$level.log; status=1; }; \
	done; \
	exit $$status

# slew at every pin of each level's clock tree, one corner a session, in both modes
clock-slew:
	@mkdir -p $(CHECKS_SLICE)
	status=0; \
	for level in alpm_partition alpm_top; do \
		for corner in slow typical fast; do \
			LEVEL=$$level CORNER=$$corner RUN=$(SIGNOFF_OUT)/$${level}$(SLICE) DATABASE=$(BUILD)/$${level}$(SLICE)/final.odb \
			PARTITION_VIEWS=$(PARTITION_BUILD) $(CHECK_ENV) \
			$(PNR_RUN) scripts/check_clock_slew.tcl > $(CHECKS_SLICE)/clock_slew_$${level}_$$corner.log 2>&1 || status=1; \
			grep '^check_clock_slew:' $(CHECKS_SLICE)/clock_slew_$${level}_$$corner.log \
				|| { tail -n 20 $(CHECKS_SLICE)/clock_slew_$${level}_$$corner.log; status=1; }; \
		done; \
	done; \
	exit $$status

# the partition's port budgets against the routed top's arrivals at SS
partition-budgets:
	@mkdir -p $(CHECKS_SLICE)
	LEVEL=alpm_top RUN=$(TOP_RUN) DATABASE=$(TOP_BUILD)/final.odb CLOCK_SDC=constraints/alpm_top_func.sdc \
		PARTITION_VIEWS=$(PARTITION_BUILD) JUDGE_BUDGETS=1 $(CHECK_ENV) \
		$(PNR_RUN) scripts/check_clock_tree.tcl > $(CHECKS_SLICE)/partition_budgets.log 2>&1; status=$$?; \
		grep -E '^check_clock_tree: .*(inputs arrive|outputs taken|FAIL)' $(CHECKS_SLICE)/partition_budgets.log \
		|| { tail -n 20 $(CHECKS_SLICE)/partition_budgets.log; status=1; }; exit $$status

ir-share:
	$(PYTHON_EXE) scripts/check_ir_share.py $(PARTITION_RUN)/report.json $(TOP_RUN)/report.json

figures:
	$(PYTHON_EXE) scripts/check_figures.py $(TOP_RUN)/report.json

withdrawn-all:
	sh scripts/check_withdrawn_all.sh $(BUILD) $(VARIANT)

# nothing of the top in the notch, which is left to the neighbouring block
NOTCH_DEF ?= $(TOP_BUILD)/final.def
NOTCH_GDS ?= $(TOP_BUILD)/final.gds

notch:
	$(PYTHON_EXE) scripts/check_notch.py --def $(NOTCH_DEF) --gds $(NOTCH_GDS) --top alpm_top --tech $(LAYER_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(foreach name,$(SIGNOFF_MEMORY),$(call memory_view,$(name),2)) $(PARTITION_BUILD)/alpm_partition.lef
