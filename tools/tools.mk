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
EQUIV_JOB := tools/eqcheck_job.yaml
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(sort $(wildcard $(foreach vt,LVT SLVT RVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
REFERENCE_LIBS = $(foreach group,AO INVBUF SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) \
                 $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
equiv_comma := ,
equiv_space := $(subst ,, )

# $(call EQUIV_CHECK,folder,RTL files): proves folder/in/hiu_placed.v against the RTL, guided by folder/in/st.
# The job holds scan_en at 0, and the checker runs in the real folder with its inputs one level below, because
# it refuses paths through the build link.
EQUIV_CHECK = $(SYNTH_EXE) ref --top hiu $(addprefix --lib ,$(REFERENCE_LIBS)) \
                --findings $(1)/reference_findings.txt -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 && \
              sed -e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
                $(EQUIV_JOB) > $(1)/job.yaml && \
              folder="$$(realpath $(1))" && cd "$$folder" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
              status=$$?; grep -v "is at work" "$$folder/run.log" | tail -3; exit $$status
