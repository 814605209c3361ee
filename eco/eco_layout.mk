# Release 1.1: functional ECO on the routed layout of release 1.0.1

ECO1_BUILD := $(BUILD)/eco1
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_PATCH := $(ECO1_BUILD)/patch.tcl
ECO1_FINAL := $(ECO1_BUILD)/final
ECO1_START := $(ECO1_BUILD)/start
ECO1_SIGNOFF := $(BUILD)/signoff/hiu_eco1
PATCH_VARIANT := eco1_patch
PATCH_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(PATCH_VARIANT)
REPAIR_VARIANT := eco1_repair
REPAIR_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(REPAIR_VARIANT)
ECO1_LEFS := $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_[LRS]*_1x_220121a.lef $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef
ECO1_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*

.PHONY: eco1-start eco1-diff eco1-patch eco1-timing eco1-repair eco1-publish eco1-layout eco1-signoff eco1-checks eco1-views eco1-all eco1-except-check eco1-image

# Keep the signed-off layout of 1.0.1 as the ECO's start
eco1-start:
	@test -s $(FINAL_DIR)/hiu.odb || { echo "FAIL: no layout of 1.0.1 in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(ECO1_START)
	cp $(FINAL_DIR)/hiu.odb $(FINAL_DIR)/hiu.sdc $(FINAL_DIR)/hiu.def $(FINAL_DIR)/hiu.v $(ECO1_START)/
	cp $(FINAL_SYNTH) $(ECO1_START)/hiu_synth.v

# Derive the netlist difference
eco1-diff:
	$(MAKE) --no-print-directory eco1-synth
	@test -s $(ECO1_START)/hiu.v || { echo "FAIL: no start layout: run make eco1-start"; exit 1; }
	set -o pipefail; PYTHONHASHSEED=0 python3 eco/netlist_diff.py --frozen $(ECO1_START)/hiu_synth.v --patched $(ECO1_SYNTH)/hiu.v \
	  --layout $(ECO1_START)/hiu.v --lef $(ECO1_LEFS) --liberty $(ECO1_LIBERTY) --tcl $(ECO1_PATCH) \
	  | tee $(ECO1_BUILD)/diff.log

# Patch the routed layout and route the touched nets
eco1-patch:
	@test -s $(ECO1_PATCH) || { echo "FAIL: no patch: run make eco1-diff"; exit 1; }
	mkdir -p $(PATCH_RESULTS)
	rm -f $(PATCH_RESULTS)/*
	cp $(ECO1_START)/hiu.odb $(PATCH_RESULTS)/5_9_eco_in.odb
	cp $(ECO1_START)/hiu.sdc $(PATCH_RESULTS)/5_9_eco_in.sdc
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' ECO_SOURCE_ODB=5_9_eco_in.odb \
	  ECO_SOURCE_SDC=5_9_eco_in.sdc ECO_PATCH=$(abspath $(ECO1_PATCH)) RUN_SCRIPT=$(abspath eco/apply_patch.tcl) \
	  RUN_LOG_NAME_STEM=6_0_patch run
	python3 eco/frozen_except.py $(ORFS_WORK)/reports/asap7/hiu/$(PATCH_VARIANT)/eco_removed_cells.txt $(ECO1_BUILD)/removed.toml
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' do-6_report do-gds
	$(MAKE) --no-print-directory eco1-publish ECO1_FROM=$(PATCH_RESULTS)

# Time the patched layout with sign-off's extraction, then repair every failing endpoint
eco1-timing:
	signoff run signoff/hiu_eco1.toml --only slack,electrical --out $(ECO1_SIGNOFF)

eco1-repair:
	@test -s $(ECO1_SIGNOFF)/parasitics/SS.spef || { echo "FAIL: no parasitics of the patched layout"; exit 1; }
	mkdir -p $(REPAIR_RESULTS)
	rm -f $(REPAIR_RESULTS)/*
	cp $(ECO1_FINAL)/hiu.odb $(REPAIR_RESULTS)/5_9_eco_in.odb
	cp $(ECO1_FINAL)/hiu.sdc $(REPAIR_RESULTS)/5_9_eco_in.sdc
	$(ORFS) FLOW_VARIANT=$(REPAIR_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' ECO_SOURCE_ODB=5_9_eco_in.odb \
	  ECO_SOURCE_SDC=5_9_eco_in.sdc ECO_SPEF_DIR=$(abspath $(ECO1_SIGNOFF)/parasitics) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(abspath eco/repair.tcl) RUN_LOG_NAME_STEM=6_0_repair run
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(REPAIR_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' do-6_report do-gds
	$(MAKE) --no-print-directory eco1-publish ECO1_FROM=$(REPAIR_RESULTS)

# Copy an ECO layout to where its sign-off reads it
eco1-publish:
	@test -s $(ECO1_FROM)/6_final.gds
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_FROM)/6_final.def $(ECO1_FINAL)/hiu.def
	cp $(ECO1_FROM)/6_final.gds $(ECO1_FINAL)/hiu.gds
	cp $(ECO1_FROM)/6_final.v $(ECO1_FINAL)/hiu.v
	cp $(ECO1_FROM)/6_final.odb $(ECO1_FINAL)/hiu.odb
	cp $(ECO1_FROM)/6_final.sdc $(ECO1_FINAL)/hiu.sdc
	@echo "ECO layout from $(ECO1_FROM) in $(ECO1_FINAL)"

# Every ECO stage from the layout of 1.0.1
eco1-layout:
	$(MAKE) --no-print-directory eco1-start
	$(MAKE) --no-print-directory eco1-diff
	$(MAKE) --no-print-directory eco1-patch
	$(MAKE) --no-print-directory eco1-except-check
	$(MAKE) --no-print-directory eco1-timing || $(MAKE) --no-print-directory eco1-repair

eco1-signoff:
	signoff run signoff/hiu_eco1.toml --out $(ECO1_SIGNOFF) $(ECO1_SIGNOFF_ARGS)

# Own measurements and netlist checks on the ECO's final layout
ECO1_XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("eco/design_eco1.json"))["files"] if not f.startswith("build/eco1/src/models/")))')

eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory measure FINAL_DEF=$(ECO1_FINAL)/hiu.def FINAL_GDS=$(ECO1_FINAL)/hiu.gds \
	  SPEF_DIR=$(ECO1_SIGNOFF)/parasitics MEASURE_DIR=$(BUILD)/measure-eco1 || status=1; \
	$(MAKE) --no-print-directory dft-checks SCAN_NETLIST=$(ECO1_FINAL)/hiu.v XCHECK_NETLIST=$(ECO1_FINAL)/hiu.v \
	  XCHECK_RTL="$(ECO1_XCHECK_RTL)" DFT_BUILD=$(BUILD)/dft-eco1 || status=1; \
	echo "make eco1-checks: measurements and final-netlist checks of the ECO $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Hand-off views of the ECO's final layout, with their check
eco1-views:
	$(MAKE) --no-print-directory views FINAL_DIR=$(ECO1_FINAL) FINAL_DEF=$(ECO1_FINAL)/hiu.def \
	  FINAL_GDS=$(ECO1_FINAL)/hiu.gds VIEWS_DIR=$(BUILD)/views-eco1

# The ECO from the signed-off layout of 1.0.1 to its own sign-off, as make signoff runs it
eco1-all:
	@status=0; \
	$(MAKE) --no-print-directory eco1-layout || status=1; \
	$(MAKE) --no-print-directory eco1-signoff ECO1_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	echo "make eco1-all: ECO layout, sign-off and checks $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# The cells that the patch removed must be those that signoff/hiu_eco1_removed.toml excepts from the frozen check
eco1-except-check:
	diff -q $(ECO1_BUILD)/removed.toml signoff/hiu_eco1_removed.toml || \
	  { echo "FAIL: the patch removed other cells than signoff/hiu_eco1_removed.toml lists"; exit 1; }

# Picture of the ECO's layout, with the patch's cells marked
eco1-image:
	@test -s $(ECO1_FINAL)/hiu.def || { echo "No ECO layout at $(ECO1_FINAL)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO1_FINAL)/hiu.def $(PLATFORM_LEF_DIR) doc/img/hiu_eco1_layout.png eco1_
