# spare cells of a level held to its plan, on the placed database unless SPARES_DB names another
# (the routed one is $(BUILD_LEVEL)/final.odb)
SPARES_DB ?= $(BUILD_LEVEL)/spares.odb
SPARE_PLAN ?= $(STAGES)/spare_plan.tcl
SPARES_LOG = $(BUILD_LEVEL)/check_spares_$(basename $(notdir $(SPARES_DB))).log

.PHONY: check-spares

check-spares: $(SPARES_DB)
	SPARES_DB=$(SPARES_DB) SPARE_PLAN=$(SPARE_PLAN) $(PNR_RUN) -log $(SPARES_LOG) scripts/check_spares.tcl > /dev/null; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|check_spares)|rror' $(SPARES_LOG); exit $$status
