# tool commands of the flow; the Makefile includes this file

SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
EQUIV_VERSION := eqcheck 0.14.0

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN = gatesyn $(TOOLS)/synth.tcl

# place and route: OpenROAD Tcl scripts, one per stage
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)

# equivalence: a job file made from tools/eqcheck_job.yaml
EQUIV_RUN = eqcheck --config
EQUIV_CHECK = sh $(TOOLS)/eqcheck.sh
EQUIV_REFERENCE = gatesyn ref

# log lines that fail a checked run: an SDC object that matches nothing
PNR_LOG_FAILURES := STA-0366|STA-0471|\[WARNING STA-[0-9]+\] .* not found|does nothing
