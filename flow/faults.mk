# planted faults: each of the project's checks must fail on its fault and pass on the clean copy
FAULT_CASES ?=
FAULT_INERT ?=

.PHONY: check-faults

check-faults:
	$(PYTHON_EXE) scripts/plant_faults.py --build $(BUILD) --out $(BUILD)/faults \
		$(if $(FAULT_CASES),--cases $(FAULT_CASES)) $(if $(FAULT_INERT),--inert $(FAULT_INERT))

# a planted fault's edit of a database copy, in the router's Tcl
FAULT_EDIT ?=

.PHONY: fault-edit

fault-edit:
	test -n "$(FAULT_EDIT)"
	$(PNR_RUN) $(FAULT_EDIT)
