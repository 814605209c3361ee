# Tool commands and options

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route (takes OpenROAD commands and ORFS hooks)
PNR_EXE := /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Simulator
SIM_EXE := poppy

# Equivalence checker
EQUIV_EXE := eqcheck
