# the derivative's partition latency against release 3.0's, at the slews of the routed top's clock pins
LATENCY_VIEWS ?= $(BUILD)/alpm_partition_wide
LATENCY_REFERENCE ?= $(BUILD)/alpm_partition
LATENCY_TOP ?= $(BUILD)/alpm_top
LATENCY_RUN ?= $(BUILD)/signoff/alpm_top
LATENCY_OUT ?= $(CHECKS_SLICE)

.PHONY: view-latency

view-latency:
	@mkdir -p $(LATENCY_OUT)
	VIEWS=$(LATENCY_VIEWS) REFERENCE_VIEWS=$(LATENCY_REFERENCE) TOP_DATABASE=$(LATENCY_TOP)/final.odb TOP_RUN=$(LATENCY_RUN) \
		TOP_SDC=constraints/alpm_top_func.sdc MEMORY_LIBS="$(call memory_view,fakeram_256x64,3)" \
		$(PNR_RUN) scripts/check_view_latency.tcl > $(LATENCY_OUT)/view_latency.log 2>&1; status=$$?; \
		grep '^check_view_latency:' $(LATENCY_OUT)/view_latency.log || { tail -n 20 $(LATENCY_OUT)/view_latency.log; status=1; }; \
		test $$(grep -c '^check_view_latency: .* midpoint .* PASS$$' $(LATENCY_OUT)/view_latency.log) -eq 3 || status=1; \
		exit $$status
