# sign-off of both levels: layouts from the checkout, the command on each, then the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff
CHECKS_OUT := $(SIGNOFF_OUT)/project
PARTITION_ECO ?= $(ECO)
TOP_ECO ?= 1
SIGNOFF_CLEAN ?= 0
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_MEMORY := fakeram_256x64

# The project's checks read the memories' views alone, never the levels' macro lists, since the
# top's list holds the partition's abstract and flat timing must read its netlist instead.
CHECK_ENV = MEMORY_LEFS="$(call memory_view,$(SIGNOFF_MEMORY),2)" MEMORY_LIBS="$(call memory_view,$(SIGNOFF_MEMORY),3)"

.PHONY: signoff-levels signoff-runs signoff-checks flat-timing clock-tree clock-slew partition-budgets ir-share figures withdrawn-all notch lef-equal

# The runs and both tops' checks all go on when one of them fails, so that one pass shows every
# open item, and the target fails at the end.
signoff:
	$(MAKE) signoff-levels
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

# layouts to GDS, the partition and its abstracts first, then the top's
signoff-levels:
	if [ "$(SIGNOFF_CLEAN)" = 1 ]; then rm -rf $(BUILD)/alpm_partition $(BUILD)/alpm_top; fi
	$(MAKE) LEVEL=alpm_partition ECO=$(PARTITION_ECO) kit gds abstract
	$(MAKE) LEVEL=alpm_top ECO=$(TOP_ECO) gds abstract

# The command runs one level at a time. Each level is run even when the other fails, so that one
# pass shows every open item, and the target fails at the end.
signoff-runs:
	status=0; \
	for level in alpm_partition alpm_top; do \
		signoff run signoff/$${level}_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	exit $$status

signoff-checks:
	@mkdir -p $(CHECKS_OUT)
	status=0; \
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

# Each level's abstract must equal release 1.0's in size, pins and obstructions, so that the chip
# takes a later release as a drop-in. The released abstracts are kept in views/release_1_0.
RELEASED_LEF = views/release_1_0/$(LEVEL).lef

lef-equal: $(BUILD_LEVEL)/$(LEVEL).lef
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON_EXE) scripts/check_lef_equal.py $(RELEASED_LEF) $< > $(CHECKS_OUT)/lef_equal_$(LEVEL).txt; \
		status=$$?; cat $(CHECKS_OUT)/lef_equal_$(LEVEL).txt; exit $$status

# flat timing of the top with its four partitions, on the command's netlists and parasitics, set
# against each level timed alone, the top through the partition's views; FLAT_TOP_RUN and
# FLAT_OUT name another top's run and folder
FLAT_TOP_RUN ?= $(SIGNOFF_OUT)/alpm_top
FLAT_OUT ?= $(CHECKS_OUT)

flat-timing:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift; do \
		for scope in top partition flat; do \
			SCOPE=$$scope MODE=$$mode TOP_RUN=$(FLAT_TOP_RUN) PARTITION_RUN=$(SIGNOFF_OUT)/alpm_partition \
			PARTITION_VIEWS=$(PARTITION_VIEWS) REPORTS=$(FLAT_OUT)/flat_timing $(CHECK_ENV) \
			$(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_OUT)/flat_timing_$${scope}_$$mode.log 2>&1 || status=1; \
		done; \
		grep -h '^flat_timing:' $(FLAT_OUT)/flat_timing_*_$$mode.log || { tail -n 20 $(FLAT_OUT)/flat_timing_flat_$$mode.log; status=1; }; \
	done; \
	exit $$status

# The partition is timed from the view's own constraints, without the clock port's driver.
clock-tree:
	@mkdir -p $(CHECKS_OUT)
	status=0; \
	for level in alpm_partition alpm_top; do \
		sdc=$$([ $$level = alpm_partition ] && echo $(BUILD)/alpm_partition/abstract.sdc || echo constraints/alpm_top_func.sdc); \
		LEVEL=$$level RUN=$(SIGNOFF_OUT)/$$level DATABASE=$(BUILD)/$$level/final.odb CLOCK_SDC=$$sdc \
		PARTITION_VIEWS=$(BUILD)/alpm_partition $(CHECK_ENV) \
		$(PNR_RUN) scripts/check_clock_tree.tcl > $(CHECKS_OUT)/clock_tree_$$level.log 2>&1 || status=1; \
		grep '^check_clock_tree:' $(CHECKS_OUT)/clock_tree_$$level.log || { tail -n 20 $(CHECKS_OUT)/clock_tree_$$level.log; status=1; }; \
	done; \
	exit $$status

# slew at every pin of each level's clock tree, one corner a session, in both modes
clock-slew:
	@mkdir -p $(CHECKS_OUT)
	status=0; \
	for level in alpm_partition alpm_top; do \
		for corner in slow typical fast; do \
			LEVEL=$$level CORNER=$$corner RUN=$(SIGNOFF_OUT)/$$level DATABASE=$(BUILD)/$$level/final.odb \
			PARTITION_VIEWS=$(BUILD)/alpm_partition $(CHECK_ENV) \
			$(PNR_RUN) scripts/check_clock_slew.tcl > $(CHECKS_OUT)/clock_slew_$${level}_$$corner.log 2>&1 || status=1; \
			grep '^check_clock_slew:' $(CHECKS_OUT)/clock_slew_$${level}_$$corner.log \
				|| { tail -n 20 $(CHECKS_OUT)/clock_slew_$${level}_$$corner.log; status=1; }; \
		done; \
	done; \
	exit $$status

# the partition's port budgets against the routed top's arrivals at SS
partition-budgets:
	@mkdir -p $(CHECKS_OUT)
	LEVEL=alpm_top RUN=$(SIGNOFF_OUT)/alpm_top DATABASE=$(BUILD)/alpm_top/final.odb CLOCK_SDC=constraints/alpm_top_func.sdc \
		PARTITION_VIEWS=$(BUILD)/alpm_partition JUDGE_BUDGETS=1 $(CHECK_ENV) \
		$(PNR_RUN) scripts/check_clock_tree.tcl > $(CHECKS_OUT)/partition_budgets.log 2>&1; status=$$?; \
		grep -E '^check_clock_tree: .*(inputs arrive|outputs taken|FAIL)' $(CHECKS_OUT)/partition_budgets.log \
		|| { tail -n 20 $(CHECKS_OUT)/partition_budgets.log; status=1; }; exit $$status

ir-share:
	$(PYTHON_EXE) scripts/check_ir_share.py $(SIGNOFF_OUT)/alpm_partition/report.json $(SIGNOFF_OUT)/alpm_top/report.json

figures:
	$(PYTHON_EXE) scripts/check_figures.py $(SIGNOFF_OUT)/alpm_top/report.json

withdrawn-all:
	sh scripts/check_withdrawn_all.sh $(BUILD)

# nothing of the top in the notch, which is left to the neighbouring block
NOTCH_DEF ?= $(BUILD)/alpm_top/final.def
NOTCH_GDS ?= $(BUILD)/alpm_top/final.gds

notch:
	$(PYTHON_EXE) scripts/check_notch.py --def $(NOTCH_DEF) --gds $(NOTCH_GDS) --top alpm_top --tech $(LAYER_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(call memory_view,$(SIGNOFF_MEMORY),2) $(BUILD)/alpm_partition/alpm_partition.lef
