# reset pins swept against both clocks, with the zero-delay minimal case

RESET_PHASE_BUILD ?= $(BUILD)/reset_phase
RESET_PHASE_RTL ?= rtl
RESET_PHASE_RUN = THREADS=$(THREADS) RESET_PHASE_RTL=$(RESET_PHASE_RTL) sh $(TOOLS)/reset_phase.sh $(RESET_PHASE_BUILD)

.PHONY: reset-phase reset-phase-fault reset-phase-wave

reset-phase:
	$(RESET_PHASE_RUN) sweep

# each planted fault must fail the sweep
reset-phase-fault:
	$(RESET_PHASE_RUN) fault

reset-phase-wave:
	$(RESET_PHASE_RUN) wave
