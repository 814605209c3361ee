# Release 1.4: the spare-cell base, spare cells added to the routed layout of release 1.1

SPARE_BUILD := $(BUILD)/spare
SPARE_SRC := $(SPARE_BUILD)/src
SPARE_STAMP := $(SPARE_SRC)/.patched
SPARE_PATCHES = $(GRADE_PATCHES)
SPARE_JSON := spare/design_spare.json
SPARE_CONFIG := signoff/hiu_spare.toml
SPARE_START := $(SPARE_BUILD)/start
SPARE_FINAL := $(SPARE_BUILD)/final
SPARE_SIGNOFF := $(SPARE_BUILD)/signoff/hiu_spare
SPARE_VARIANT := spare_insert
SPARE_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(SPARE_VARIANT)
SPARE_REPORTS := $(ORFS_WORK)/reports/asap7/hiu/$(SPARE_VARIANT)
SPARE_AO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

.PHONY: spare-src spare-inputs-changed spare-bench spare-start spare-pitch spare-insert spare-publish spare-count \
        spare-layout spare-signoff spare-checks spare-check-floorplan spare-check-floorplan-bad spare-views spare-image spare-all \
        spare-kill-sets

# Redo the copy when the set of patches or the description differs from the one it was made with
SPARE_INPUTS = $(SPARE_PATCHES) $(SPARE_JSON)
ifneq ($(shell cat $(SPARE_STAMP) 2>/dev/null),$(strip $(SPARE_INPUTS)))
$(SPARE_STAMP): spare-inputs-changed
endif

spare-inputs-changed:

# Copy the frozen sources afresh with the patches of 1.1 and the bench patch of 1.2
spare-src:
	rm -f $(SPARE_STAMP)
	$(MAKE) --no-print-directory $(SPARE_STAMP)

$(SPARE_STAMP): $(SPARE_PATCHES) $(SPARE_JSON) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv)
	$(call patched_copy,$(SPARE_SRC),$(SPARE_PATCHES),$(SPARE_JSON))
	echo "$(strip $(SPARE_INPUTS))" > $@

# Run the bench at 1.0 ns (SPARE_BENCH_GOAL=bench-one TEST=name for one run)
SPARE_BENCH_GOAL ?= bench
spare-bench: $(SPARE_STAMP)
	$(MAKE) --no-print-directory -C $(SPARE_SRC) -I $(CURDIR) -f $(CURDIR)/tb/tb.mk SHELL=$(SHELL) \
	  BUILD=$(abspath $(SPARE_BUILD)) TB_DIR=$(abspath $(SPARE_BUILD)/tb) TB_PERIOD_NS=1.0 $(SPARE_BENCH_GOAL)

# Keep the signed-off layout of 1.1 as the start
spare-start:
	@test -s $(ECO1_FINAL)/hiu.odb || { echo "FAIL: no layout of 1.1 in $(ECO1_FINAL): run make eco1-layout"; exit 1; }
	mkdir -p $(SPARE_START)
	cp $(ECO1_FINAL)/hiu.odb $(ECO1_FINAL)/hiu.sdc $(ECO1_FINAL)/hiu.def $(ECO1_FINAL)/hiu.v $(SPARE_START)/
	cp $(ECO1_SYNTH)/hiu.v $(SPARE_START)/hiu_synth.v

# Derive the cluster pitch from the worst setup slack of record of 1.1
spare-pitch:
	mkdir -p $(SPARE_BUILD)
	python3 spare/pitch.py --liberty $(SPARE_AO_LIBERTY) --record runs/signoff.csv --level hiu_eco1 \
	  | tee $(SPARE_BUILD)/pitch.txt

# Add the spares, route their tie nets and fill again
spare-insert: spare-pitch
	@test -s $(SPARE_START)/hiu.odb || { echo "FAIL: no start layout: run make spare-start"; exit 1; }
	mkdir -p $(SPARE_RESULTS)
	rm -f $(SPARE_RESULTS)/*
	cp $(SPARE_START)/hiu.odb $(SPARE_RESULTS)/5_9_spare_in.odb
	cp $(SPARE_START)/hiu.sdc $(SPARE_RESULTS)/5_9_spare_in.sdc
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' SPARE_SOURCE_ODB=5_9_spare_in.odb \
	  SPARE_SOURCE_SDC=5_9_spare_in.sdc SPARE_PITCH_UM=$$(awk '$$1 == "PITCH" {print $$2}' $(SPARE_BUILD)/pitch.txt) \
	  RUN_SCRIPT=$(abspath spare/insert.tcl) RUN_LOG_NAME_STEM=6_0_spare run
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' do-6_report do-gds
	cp $(SPARE_REPORTS)/spare_cells.txt $(SPARE_REPORTS)/spare_flops.txt $(SPARE_REPORTS)/spare_clusters.txt $(SPARE_BUILD)/
	$(MAKE) --no-print-directory spare-publish

# Copy the layout to where its sign-off reads it
spare-publish:
	@test -s $(SPARE_RESULTS)/6_final.gds
	mkdir -p $(SPARE_FINAL)
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_FINAL)/hiu.def
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_FINAL)/hiu.gds
	cp $(SPARE_RESULTS)/6_final.v $(SPARE_FINAL)/hiu.v
	cp $(SPARE_RESULTS)/6_final.odb $(SPARE_FINAL)/hiu.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(SPARE_FINAL)/hiu.sdc
	@echo "Spare-cell base in $(SPARE_FINAL)"

# The layout must hold exactly the planned count that the configuration's goal names
spare-count:
	@planned=$$(awk '/figure = "cells_added"/ {found = 1} found && /^min/ {print $$3; exit}' $(SPARE_CONFIG)); \
	placed=$$(grep -c . $(SPARE_BUILD)/spare_cells.txt); \
	echo "Spare cells: $$placed placed, $$planned planned"; \
	test -n "$$planned" && test "$$planned" = "$$placed"

# Every stage from the layout of 1.1
spare-layout:
	$(MAKE) --no-print-directory spare-start
	$(MAKE) --no-print-directory spare-insert
	$(MAKE) --no-print-directory spare-count

# Whole sign-off (SPARE_SIGNOFF_ARGS=--release for the release run)
spare-signoff: $(SPARE_STAMP)
	signoff run $(SPARE_CONFIG) --out $(SPARE_SIGNOFF) $(SPARE_SIGNOFF_ARGS)

# Picture of the layout, with the spares marked
spare-image:
	@test -s $(SPARE_FINAL)/hiu.def || { echo "No spare-cell base at $(SPARE_FINAL)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(SPARE_FINAL)/hiu.def $(PLATFORM_LEF_DIR) doc/img/hiu_spare_layout.png spare_ "spare cells"

# Own measurements, scan shift and reset checks, and the floorplan and scan check of the routed layout
SPARE_XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(SPARE_JSON)"))["files"] if "/models/" not in f))')

spare-checks:
	@status=0; \
	$(MAKE) --no-print-directory measure FINAL_DEF=$(SPARE_FINAL)/hiu.def FINAL_GDS=$(SPARE_FINAL)/hiu.gds \
	  SPEF_DIR=$(SPARE_SIGNOFF)/parasitics MEASURE_DIR=$(BUILD)/measure-spare || status=1; \
	$(MAKE) --no-print-directory dft-checks SCAN_NETLIST=$(SPARE_FINAL)/hiu.v XCHECK_NETLIST=$(SPARE_FINAL)/hiu.v \
	  XCHECK_RTL="$(SPARE_XCHECK_RTL)" DFT_BUILD=$(BUILD)/dft-spare || status=1; \
	$(MAKE) --no-print-directory spare-check-floorplan || status=1; \
	$(MAKE) --no-print-directory spare-check-floorplan-bad || status=1; \
	echo "make spare-checks: measurements and final-netlist checks of the spare-cell base $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

spare-check-floorplan:
	ROUTED=1 DEF_FILE=$(SPARE_FINAL)/hiu.def $(FLOORPLAN_CHECK) | grep -E "^(Reading|[A-Z][a-z]+( [a-z]+)*$$|ok|note|FAIL|ERROR|CHECK)"; \
	  exit $${PIPESTATUS[0]}

# Expect the check to refuse a spare flop that lost its name, so that it reads as a flop off the chains
SPARE_BAD_DEF := $(SPARE_BUILD)/spare_renamed.def
spare-check-floorplan-bad:
	sed 's/\bspare_ff_clk_core_0\b/lost_ff_clk_core_0/g' $(SPARE_FINAL)/hiu.def > $(SPARE_BAD_DEF)
	@! cmp -s $(SPARE_FINAL)/hiu.def $(SPARE_BAD_DEF) || { echo "The bad case changed nothing"; exit 1; }
	@ROUTED=1 DEF_FILE=$(SPARE_BAD_DEF) $(FLOORPLAN_CHECK) > $(SPARE_BAD_DEF).log 2>&1; status=$$?; \
	  grep -E "^(FAIL|ERROR|CHECK)" $(SPARE_BAD_DEF).log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  [0-9]* of [0-9]* scan flops are on a chain" $(SPARE_BAD_DEF).log; then \
	    echo "spare-check-floorplan-bad: the check failed as expected"; \
	  else \
	    echo "spare-check-floorplan-bad: the check did not refuse the renamed spare flop (exit $$status)"; exit 1; \
	  fi

# Hand-off views and their check
spare-views:
	$(MAKE) --no-print-directory views FINAL_DIR=$(SPARE_FINAL) FINAL_DEF=$(SPARE_FINAL)/hiu.def \
	  FINAL_GDS=$(SPARE_FINAL)/hiu.gds VIEWS_DIR=$(BUILD)/views-spare

# The stages from the layout of 1.1 to the sign-off and checks, as make signoff runs them
spare-all:
	@status=0; \
	$(MAKE) --no-print-directory spare-layout || status=1; \
	$(MAKE) --no-print-directory spare-signoff SPARE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	$(MAKE) --no-print-directory spare-kill-sets || status=1; \
	echo "make spare-all: spare-cell base, sign-off and checks $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Every mutant that the bench caught in the release run of 1.2 must still be caught
spare-kill-sets:
	python3 grade/kill_sets.py --compare grade/mutants_release_1.2.csv $(SPARE_SIGNOFF)/mutants/mutants.csv
