# Tool commands and options

# Synthesis
SYNTH_EXE := gatesyn

# Place and route (takes OpenROAD commands and ORFS hooks)
PNR_EXE := /usr/local/bin/laypnr

# Simulator
SIM_EXE := poppy

# Equivalence checker
EQUIV_EXE := eqcheck
