# hand-off to chip integration: each configuration's views under $(BUILD)/handoff/CONFIG, from the
# routed layout, its abstracts and the sign-off run of that layout; the files keep the module's name

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_RUN = $(BUILD)/signoff/$(CONFIG)
HANDOFF_DIR = $(HANDOFF)/$(CONFIG)
HANDOFF_PENDING ?= signoff/pending
# the derivative's top is the standard top, under the level's own constraints
HANDOFF_CONSTRAINTS = constraints/$(if $(wildcard constraints/$(CONFIG)_func.sdc),$(CONFIG),$(LEVEL))

# Only a run that passed is handed off. HANDOFF_ACCEPT=OPEN also takes an open run, whose failures
# must all stand on the pending list, and the manifest lists those rows.
HANDOFF_ACCEPT ?= PASS

# The derivative is handed off with the standard slice once its top has a sign-off run, or when
# HANDOFF_WIDE=1 asks for it.
HANDOFF_WIDE ?= $(if $(wildcard $(BUILD)/signoff/alpm_top_wide/report.json),1,0)

.PHONY: handoff handoff-wide handoff-level handoff-sdc handoff-verdict

# both levels, each with its abstract held to release 1.0's, so that the chip takes the release as
# a drop-in
handoff:
	$(MAKE) --no-print-directory LEVEL=alpm_partition handoff-level
	$(MAKE) --no-print-directory LEVEL=alpm_top handoff-level
	$(if $(filter 1,$(HANDOFF_WIDE)),$(MAKE) --no-print-directory handoff-wide)

handoff-wide:
	$(MAKE) --no-print-directory LEVEL=alpm_partition VARIANT=wide handoff-level
	$(MAKE) --no-print-directory LEVEL=alpm_top VARIANT=wide handoff-level

handoff-verdict:
	@mkdir -p $(BUILD_LEVEL)
	$(PYTHON_EXE) scripts/check_handoff_verdict.py $(HANDOFF_RUN)/report.json --accept $(HANDOFF_ACCEPT) \
		--pending $(HANDOFF_PENDING) --rows $(BUILD_LEVEL)/handoff_pending.txt

# The hand-off SDC is the working constraints evaluated on the routed database and written out
# plainly, so that it sources nothing from the sign-off command's installation.
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(BUILD_LEVEL)/handoff_$(mode).sdc)

# It is written by the timer that signs off, since the router's own timer passes a clock through a
# clock gate whose test enable is held at 1 in shift mode and could pick a reference pin there.
$(BUILD_LEVEL)/handoff_%.sdc: $(HANDOFF_RUN)/layout/final.def $(HANDOFF_CONSTRAINTS)_%.sdc flow/common/handoff_sdc.tcl flow/common/corners.tcl
	CORNERS="slow typical fast" MODE_SDC=$(HANDOFF_CONSTRAINTS)_$*.sdc HANDOFF_SDC=$@ LAYOUT_DEF=$< PARASITICS=$(HANDOFF_RUN)/parasitics \
		openroad -no_init -no_splash -exit -threads $(THREADS) flow/common/handoff_sdc.tcl > $(BUILD_LEVEL)/handoff_$*.log 2>&1 \
		|| { tail -n 30 $(BUILD_LEVEL)/handoff_$*.log; exit 1; }
	! grep -n -E '^[^#]*(source|/opt/|mean_arrival)' $@

# The views are those that make signoff built and the sign-off run read: none is rebuilt here, and
# each must be at least as new as the routed DEF that the run's report names.
handoff-level: handoff-verdict handoff-sdc
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*
	def_hash=$$(sha256sum $(BUILD_LEVEL)/final.def | cut -c1-64); \
	$(PYTHON_EXE) -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
		sys.exit(0 if any(path.endswith(sys.argv[2]) and digest == sys.argv[3] for path, digest in inputs.items()) \
		else sys.argv[1] + ": sign-off run of another layout")' $(HANDOFF_RUN)/report.json $(notdir $(BUILD_LEVEL))/final.def $$def_hash
	set -e; copy() { test -s $$1; ! test $(BUILD_LEVEL)/final.def -nt $$1; cp $$1 $(HANDOFF_DIR)/$$2; }; \
	copy $(BUILD_LEVEL)/final.gds $(LEVEL).gds; \
	copy $(BUILD_LEVEL)/$(LEVEL).lef $(LEVEL).lef; \
	for corner in slow typical fast; do copy $(BUILD_LEVEL)/$(LEVEL)_$$corner.lib $(LEVEL)_$$corner.lib; done; \
	copy $(HANDOFF_RUN)/layout/final.v $(LEVEL).v; \
	copy $(HANDOFF_RUN)/layout/final.pg.v $(LEVEL).pg.v; \
	for corner in SS TT FF; do copy $(HANDOFF_RUN)/parasitics/$$corner.spef $(LEVEL)_$$corner.spef; done; \
	for mode in $(HANDOFF_MODES); do copy $(BUILD_LEVEL)/handoff_$$mode.sdc $(LEVEL)_$$mode.sdc; done
	sh scripts/check_withdrawn_macro.sh $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).pg.v $(HANDOFF_DIR)/$(LEVEL).gds
	LEVEL=$(LEVEL) LEF=$(HANDOFF_DIR)/$(LEVEL).lef DEF=$(BUILD_LEVEL)/final.def \
		openroad -no_init -no_splash -exit scripts/check_abstract_lef.tcl > $(BUILD_LEVEL)/handoff_lef.log 2>&1; \
		status=$$?; grep '^check_abstract_lef:' $(BUILD_LEVEL)/handoff_lef.log || tail -n 20 $(BUILD_LEVEL)/handoff_lef.log; exit $$status
	LEVEL=$(LEVEL) HANDOFF_DIR=$(HANDOFF_DIR) RUN=$(HANDOFF_RUN) WORKING_SDC=$(HANDOFF_CONSTRAINTS) sh scripts/check_handoff_timing.sh \
		> $(BUILD_LEVEL)/handoff_timing.txt; status=$$?; cat $(BUILD_LEVEL)/handoff_timing.txt; exit $$status
	$(PYTHON_EXE) scripts/check_lef_equal.py views/release_1_0/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).lef \
		> $(HANDOFF_DIR)/lef_equal.txt; status=$$?; cat $(HANDOFF_DIR)/lef_equal.txt; exit $$status
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
		echo "sign-off $(HANDOFF_RUN)/report.json, $$(grep -o -E '"verdict": "[A-Z]+"' $(HANDOFF_RUN)/report.json)"; \
		echo "abstract against release 1.0's: $$(tail -n 1 $(HANDOFF_DIR)/lef_equal.txt)"; \
		! test -s $(BUILD_LEVEL)/handoff_pending.txt || cat $(BUILD_LEVEL)/handoff_pending.txt; \
		cd $(HANDOFF_DIR) && sha256sum $(LEVEL)*; } > $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
