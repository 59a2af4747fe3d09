# spare cells of a level held to its plan, on the placed database unless SPARES_DB names another
# (the routed one is $(BUILD_LEVEL)/final.odb); with SPARE_MAP, the spares that a change uses are
# held to its map instead
SPARES_DB ?= $(BUILD_LEVEL)/spares.odb
SPARE_PLAN ?= $(STAGES)/spare_plan.tcl
SPARE_MAP ?=
SPARES_LOG = $(BUILD_LEVEL)/check_spares_$(basename $(notdir $(SPARES_DB))).log

.PHONY: check-spares

check-spares: $(SPARES_DB)
	SPARES_DB=$(SPARES_DB) SPARE_PLAN=$(SPARE_PLAN) SPARE_MAP=$(SPARE_MAP) $(PNR_RUN) -log $(SPARES_LOG) scripts/check_spares.tcl > /dev/null; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|check_spares)|rror' $(SPARES_LOG); exit $$status

# cost at SS of a one-gate fix made with a spare, against the length of its wires
# (Specification, Spare cells)
SPARE_FIX_COST := $(BUILD)/spare_fix_cost

.PHONY: spare-fix-cost

spare-fix-cost:
	@mkdir -p $(SPARE_FIX_COST)
	WORK=$(SPARE_FIX_COST) $(PNR_RUN) -log $(SPARE_FIX_COST)/run.log scripts/spare_fix_cost.tcl > /dev/null \
		|| { tail -n 20 $(SPARE_FIX_COST)/run.log; exit 1; }
	grep -A10 '^wire_um' $(SPARE_FIX_COST)/run.log | tee $(SPARE_FIX_COST)/cost.txt
	test $$(wc -l < $(SPARE_FIX_COST)/cost.txt) -eq 11

# setup slack of every endpoint at SS on a level's routed layout, and for each spare cluster how
# many of the endpoints that it serves can take a one-gate fix from it
.PHONY: endpoint-slack

endpoint-slack: $(BUILD_LEVEL)/final.odb
	@test -s $(SPARE_FIX_COST)/cost.txt || $(MAKE) --no-print-directory spare-fix-cost
	DATABASE=$(BUILD_LEVEL)/final.odb SPEF=$(BUILD)/signoff/$(LEVEL)/parasitics/SS.spef SPARE_PLAN=$(SPARE_PLAN) \
		FIX_COST=$(SPARE_FIX_COST)/cost.txt $(PNR_RUN) -log $(BUILD_LEVEL)/endpoint_slack.log scripts/endpoint_slack.tcl > /dev/null \
		|| { tail -n 20 $(BUILD_LEVEL)/endpoint_slack.log; exit 1; }
	grep '^endpoint_slack:' $(BUILD_LEVEL)/endpoint_slack.log | tee $(BUILD_LEVEL)/reports/endpoint_slack.txt
