# Release 1.4: the metal-only ECO on the spare-cell base, the log overflow interrupt

MECO_CONFIG := signoff/hiu_meco.toml
MECO_START := $(MECO_BUILD)/start
MECO_FINAL := $(MECO_BUILD)/final
MECO_SIGNOFF := $(MECO_BUILD)/signoff/hiu_meco
MECO_VARIANT := meco_patch
MECO_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(MECO_VARIANT)
MECO_REPORTS := $(ORFS_WORK)/reports/asap7/hiu/$(MECO_VARIANT)
MECO_CORNERS := SS FF

.PHONY: meco-start meco-signals meco-choose meco-patch meco-publish meco-layout meco-timing meco-signoff meco-image \
        meco-chains meco-checks meco-check-floorplan meco-kill-sets meco-views meco-all

# Keep the spare-cell base as the start, with the netlist of the patched RTL
meco-start:
	@test -s $(SPARE_FINAL)/hiu.odb || { echo "FAIL: no spare-cell base in $(SPARE_FINAL): run make spare-layout"; exit 1; }
	mkdir -p $(MECO_START)
	cp $(SPARE_FINAL)/hiu.odb $(SPARE_FINAL)/hiu.sdc $(SPARE_FINAL)/hiu.def $(SPARE_FINAL)/hiu.v $(MECO_START)/

# Find the layout nets that carry each signal of the change
meco-signals:
	@test -s $(MECO_START)/hiu.v || { echo "FAIL: no start layout: run make meco-start"; exit 1; }
	python3 meco/find_nets.py $(MECO_START)/hiu.v --platform $(FLOW_HOME)/platforms/asap7 --tcl $(MECO_BUILD)/eco_signals.tcl \
	  | cut -c1-160

# Choose the spare flop with the least added arrival on the IRQ_ENABLE leaves at SS and FF
meco-choose:
	@for corner in $(MECO_CORNERS); do \
	  CORNER=$$corner DEF=$(MECO_START)/hiu.def SDC=$(FUNC_SDC) HIU_ROOT=$(CURDIR) \
	    $(OPENROAD_RUN) meco/choose_flop.tcl > $(MECO_BUILD)/choose_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -E "^(Leaf|CANDIDATE|FAIL)" $(addprefix $(MECO_BUILD)/choose_,$(addsuffix .log,$(MECO_CORNERS))); test $$status = 0
	awk '$$1 == "CANDIDATE" {key = $$3 " " $$4; added[key] = (key in added && added[key] > $$7) ? added[key] : $$7} \
	  END {for (key in added) print added[key], key}' $(MECO_BUILD)/choose_*.log | sort -g | head -1 \
	  | tee $(MECO_BUILD)/flop_choice.txt
	@test -s $(MECO_BUILD)/flop_choice.txt

# Connect the spares by metal and route the touched nets
meco-patch:
	@test -s $(MECO_BUILD)/eco_signals.tcl || { echo "FAIL: no signal nets: run make meco-signals"; exit 1; }
	@test -s $(MECO_BUILD)/flop_choice.txt || { echo "FAIL: no flop chosen: run make meco-choose"; exit 1; }
	mkdir -p $(MECO_RESULTS)
	rm -f $(MECO_RESULTS)/*
	cp $(MECO_START)/hiu.odb $(MECO_RESULTS)/5_9_meco_in.odb
	cp $(MECO_START)/hiu.sdc $(MECO_RESULTS)/5_9_meco_in.sdc
	$(ORFS) FLOW_VARIANT=$(MECO_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' MECO_SOURCE_ODB=5_9_meco_in.odb \
	  MECO_SOURCE_SDC=5_9_meco_in.sdc MECO_SIGNALS=$(abspath $(MECO_BUILD)/eco_signals.tcl) \
	  MECO_FLOP=$$(awk '{print $$2}' $(MECO_BUILD)/flop_choice.txt) MECO_LEAF=$$(awk '{print $$3}' $(MECO_BUILD)/flop_choice.txt) \
	  RUN_SCRIPT=$(abspath meco/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_meco run
	cp $(MECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(MECO_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' do-6_report do-gds
	cp $(MECO_REPORTS)/meco_touched_nets.txt $(MECO_REPORTS)/meco_spares.txt $(MECO_REPORTS)/meco_chain.txt $(MECO_BUILD)/
	$(MAKE) --no-print-directory meco-publish

meco-publish:
	@test -s $(MECO_RESULTS)/6_final.gds
	mkdir -p $(MECO_FINAL)
	cp $(MECO_RESULTS)/6_final.def $(MECO_FINAL)/hiu.def
	cp $(MECO_RESULTS)/6_final.gds $(MECO_FINAL)/hiu.gds
	cp $(MECO_RESULTS)/6_final.v $(MECO_FINAL)/hiu.v
	cp $(MECO_RESULTS)/6_final.odb $(MECO_FINAL)/hiu.odb
	cp $(MECO_RESULTS)/6_final.sdc $(MECO_FINAL)/hiu.sdc
	@echo "Metal-only ECO in $(MECO_FINAL)"

# Every stage from the spare-cell base
meco-layout:
	$(MAKE) --no-print-directory meco-start
	$(MAKE) --no-print-directory meco-signals
	$(MAKE) --no-print-directory meco-choose
	$(MAKE) --no-print-directory meco-patch

# Time the ECO with sign-off's extraction
meco-timing: $(MECO_STAMP)
	signoff run $(MECO_CONFIG) --only slack,electrical,clocks --out $(MECO_BUILD)/signoff-timing

# Whole sign-off (MECO_SIGNOFF_ARGS=--release for the release run)
meco-signoff: $(MECO_STAMP)
	signoff run $(MECO_CONFIG) --out $(MECO_SIGNOFF) $(MECO_SIGNOFF_ARGS)

# Picture of the layout, with the spares marked
meco-image:
	@test -s $(MECO_FINAL)/hiu.def || { echo "No ECO layout at $(MECO_FINAL)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(MECO_FINAL)/hiu.def $(PLATFORM_LEF_DIR) doc/img/hiu_meco_layout.png @$(MECO_BUILD)/meco_spares.txt "ECO spares"

# Chain file with the ECO's flop at its new position
meco-chains:
	python3 meco/chain_file.py $(SCAN_CHAINS) $(MECO_BUILD)/meco_chain.txt $(MECO_BUILD)/scan_chains.tsv

# Own measurements, scan shift and reset checks, and the floorplan and scan check of the routed layout
MECO_XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(MECO_JSON)"))["files"] if "/models/" not in f))')

meco-checks:
	@status=0; \
	$(MAKE) --no-print-directory measure FINAL_DEF=$(MECO_FINAL)/hiu.def FINAL_GDS=$(MECO_FINAL)/hiu.gds \
	  SPEF_DIR=$(MECO_SIGNOFF)/parasitics MEASURE_DIR=$(BUILD)/measure-meco || status=1; \
	$(MAKE) --no-print-directory meco-chains || status=1; \
	$(MAKE) --no-print-directory dft-checks SCAN_NETLIST=$(MECO_FINAL)/hiu.v XCHECK_NETLIST=$(MECO_FINAL)/hiu.v \
	  SCAN_CHAINS=$(MECO_BUILD)/scan_chains.tsv XCHECK_RTL="$(MECO_XCHECK_RTL)" DFT_BUILD=$(BUILD)/dft-meco || status=1; \
	$(MAKE) --no-print-directory meco-check-floorplan || status=1; \
	echo "make meco-checks: measurements and final-netlist checks of the metal-only ECO $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

meco-check-floorplan:
	ROUTED=1 DEF_FILE=$(MECO_FINAL)/hiu.def $(FLOORPLAN_CHECK) | grep -E "^(Reading|[A-Z][a-z]+( [a-z]+)*$$|ok|note|FAIL|ERROR|CHECK)"; \
	  exit $${PIPESTATUS[0]}

# Every mutant that the bench caught in the release run of 1.2 must still be caught
meco-kill-sets:
	python3 grade/kill_sets.py --compare-patched grade/mutants_release_1.2.csv $(MECO_SIGNOFF)/mutants/mutants.csv

# Hand-off views and their check
meco-views:
	$(MAKE) --no-print-directory views FINAL_DIR=$(MECO_FINAL) FINAL_DEF=$(MECO_FINAL)/hiu.def \
	  FINAL_GDS=$(MECO_FINAL)/hiu.gds VIEWS_DIR=$(BUILD)/views-meco

# The stages from the spare-cell base to the sign-off and checks, as make signoff runs them
meco-all:
	@status=0; \
	$(MAKE) --no-print-directory meco-synth || status=1; \
	$(MAKE) --no-print-directory meco-layout || status=1; \
	$(MAKE) --no-print-directory meco-signoff MECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory meco-checks || status=1; \
	$(MAKE) --no-print-directory meco-kill-sets || status=1; \
	echo "make meco-all: metal-only ECO, sign-off and checks $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status
