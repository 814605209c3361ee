# Repair level hiu_eco2: the repaired RTL laid out anew in the base grade's outline, with the spares of 1.4

ECO2_CONFIG := signoff/hiu_eco2.toml
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_SIGNOFF := $(ECO2_BUILD)/signoff/hiu_eco2
ECO2_SPARE_FINAL := $(ECO2_BUILD)/spare/final

# Outline of release 1.4, the base grade's
ECO2_DIE_SIZE := 168.264 140.400

# RTL files of the copy, without the macro's model
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO2_JSON)"))["files"] \
  if "/models/" not in f))')

# Run a stage of the base flow in the repair's build folder, with its sources
# The base grade's placed DEF gives every pin its slot, since release 1.4 kept the base grade's pins.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL_FILES)" \
  XCHECK_RTL="$(ECO2_RTL_FILES)" SIGNOFF_CONFIG=$(ECO2_CONFIG) FIXED_DIE_SIZE="$(ECO2_DIE_SIZE)" \
  PIN_ORDER_DEF=$(abspath $(PLACED_DEF))

.PHONY: eco2-synth eco2-place eco2-equiv eco2-early eco2-route eco2-timing eco2-eco eco2-spares eco2-publish \
        eco2-layout eco2-signoff eco2-checks eco2-check-floorplan eco2-kill-sets eco2-views eco2-image \
        eco2-check-floorplan-placed eco2-check-floorplan-bad eco2-crossings-1.4 eco2-all

# Synthesis and the flow through global placement
eco2-synth: $(ECO2_STAMP)
	$(ECO2_MAKE) synth

eco2-place: $(ECO2_STAMP) $(PLACED_DEF)
	$(ECO2_MAKE) place

eco2-equiv: eco2-place
	$(ECO2_MAKE) equiv

eco2-early: eco2-place
	signoff run $(ECO2_CONFIG) --early $(ECO2_FLOW)/hiu_placed.def --out $(ECO2_BUILD)/signoff-early

# Clock trees, routing and the final layout before the repair of sign-off's misses
eco2-route: eco2-place
	$(ECO2_MAKE) cts route layout

# Time the routed layout with sign-off's extraction, then repair what it shows, if anything
eco2-timing:
	signoff run $(ECO2_CONFIG) -D layout=$(ECO2_FLOW)/final/hiu --only slack,electrical --out $(ECO2_SIGNOFF)

# The ECO's make target goes by its scripts' dates, so its last result is removed to have it start from this layout
eco2-eco:
	rm -f $(ECO2_FLOW)/orfs/results/asap7/hiu/base_eco/6_final.gds
	$(ECO2_MAKE) eco

# Add the spare cells of release 1.4 to the repaired layout, by the same stage and pitch
eco2-spares:
	$(ECO2_MAKE) spare-start spare-insert ECO1_FINAL=$(ECO2_FLOW)/final ECO1_SYNTH=$(ECO2_FLOW)/synth
	@echo "Spare cells: $$(grep -c . $(ECO2_BUILD)/spare/spare_cells.txt) placed"

eco2-publish:
	@test -s $(ECO2_SPARE_FINAL)/hiu.gds || { echo "FAIL: no layout with spares in $(ECO2_SPARE_FINAL)"; exit 1; }
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_SPARE_FINAL)/hiu.def $(ECO2_SPARE_FINAL)/hiu.gds $(ECO2_SPARE_FINAL)/hiu.v $(ECO2_SPARE_FINAL)/hiu.odb \
	  $(ECO2_SPARE_FINAL)/hiu.sdc $(ECO2_FINAL)/
	cp $(ECO2_FLOW)/synth/hiu.v $(ECO2_FINAL)/hiu_synth.v
	@echo "Repair level hiu_eco2 in $(ECO2_FINAL)"

# Every stage from the repaired RTL
eco2-layout:
	$(MAKE) --no-print-directory eco2-place
	$(MAKE) --no-print-directory eco2-route
	if $(MAKE) --no-print-directory eco2-timing; then \
	  echo "make eco2-layout: the routed layout meets sign-off's slack and electrical checks, so it needs no ECO"; \
	else \
	  echo "make eco2-layout: timing has misses, which the ECO repairs"; \
	  $(MAKE) --no-print-directory eco2-eco || exit 1; \
	fi
	$(MAKE) --no-print-directory eco2-spares
	$(MAKE) --no-print-directory eco2-publish

# Whole sign-off (ECO2_SIGNOFF_ARGS=--release for the release run)
eco2-signoff: $(ECO2_STAMP)
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF) $(ECO2_SIGNOFF_ARGS)

# Own measurements, scan shift and reset checks, and the floorplan and scan check of the routed layout
eco2-checks:
	@status=0; \
	$(MAKE) --no-print-directory measure FINAL_DEF=$(ECO2_FINAL)/hiu.def FINAL_GDS=$(ECO2_FINAL)/hiu.gds \
	  SPEF_DIR=$(ECO2_SIGNOFF)/parasitics MEASURE_DIR=$(BUILD)/measure-eco2 || status=1; \
	$(MAKE) --no-print-directory dft-checks SCAN_NETLIST=$(ECO2_FINAL)/hiu.v XCHECK_NETLIST=$(ECO2_FINAL)/hiu.v \
	  SCAN_CHAINS=$(ECO2_FLOW)/scan_chains.tsv XCHECK_RTL="$(ECO2_RTL_FILES)" DFT_BUILD=$(BUILD)/dft-eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-check-floorplan || status=1; \
	echo "make eco2-checks: measurements and final-netlist checks of the repair level $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

ECO2_FLOORPLAN_CHECK = $(subst $(ORFS_LOGS),$(abspath $(ECO2_FLOW))/orfs/logs/asap7/hiu/base,$(FLOORPLAN_CHECK))
eco2-check-floorplan eco2-check-floorplan-placed: FIXED_DIE_SIZE = $(ECO2_DIE_SIZE)

eco2-check-floorplan:
	ROUTED=1 DEF_FILE=$(ECO2_FINAL)/hiu.def $(ECO2_FLOORPLAN_CHECK) | grep -E "^(Reading|[A-Z][a-z]+( [a-z]+)*$$|ok|note|FAIL|ERROR|CHECK)"; \
	  exit $${PIPESTATUS[0]}

# The placed design, as CI checks it
eco2-check-floorplan-placed: eco2-place
	DEF_FILE=$(ECO2_FLOW)/hiu_placed.def $(ECO2_FLOORPLAN_CHECK) | grep -E "^(Reading|[A-Z][a-z]+( [a-z]+)*$$|ok|note|FAIL|ERROR|CHECK)"; \
	  exit $${PIPESTATUS[0]}

# Expect the check to refuse the placed design against the outline that 54% would have given it
eco2-check-floorplan-bad: FIXED_DIE_SIZE = 171.504 143.100
eco2-check-floorplan-bad: eco2-place
	@DEF_FILE=$(ECO2_FLOW)/hiu_placed.def $(ECO2_FLOORPLAN_CHECK) > $(ECO2_FLOW)/floorplan_other_outline.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|ERROR)" $(ECO2_FLOW)/floorplan_other_outline.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  die .*, not the held outline" $(ECO2_FLOW)/floorplan_other_outline.log; then \
	    echo "eco2-check-floorplan-bad: the check failed against another outline as expected"; \
	  else \
	    echo "eco2-check-floorplan-bad: the check did not refuse another outline (exit $$status)"; exit 1; \
	  fi

# Every mutant that the bench caught in the release run of 1.2 must still be caught
eco2-kill-sets:
	python3 grade/kill_sets.py --compare-patched grade/mutants_release_1.2.csv $(ECO2_SIGNOFF)/mutants/mutants.csv

# Hand-off views and their check
eco2-views:
	$(MAKE) --no-print-directory views FINAL_DIR=$(ECO2_FINAL) FINAL_DEF=$(ECO2_FINAL)/hiu.def \
	  FINAL_GDS=$(ECO2_FINAL)/hiu.gds VIEWS_DIR=$(BUILD)/views-eco2

# Picture of the layout, with the spares marked
eco2-image:
	@test -s $(ECO2_FINAL)/hiu.def || { echo "No layout at $(ECO2_FINAL)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO2_FINAL)/hiu.def $(PLATFORM_LEF_DIR) doc/img/hiu_eco2_layout.png spare_ "spare cells"

# The stages from the repaired RTL to the sign-off and checks, as make signoff runs them
eco2-all:
	@status=0; \
	$(MAKE) --no-print-directory eco2-layout || status=1; \
	$(MAKE) --no-print-directory eco2-signoff ECO2_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-kill-sets || status=1; \
	echo "make eco2-all: repair level, sign-off and checks $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release 1.4's layout with its untrue crossing entries for mem_up taken out: the crossing check must fail on the
# gate in front of u_mem_up_sync
ECO2_OLD_CROSSINGS := $(ECO2_BUILD)/hiu_meco_crossings.toml

eco2-crossings-1.4:
	@test -s $(MECO_FINAL)/hiu.def || { echo "FAIL: no layout of release 1.4 in $(MECO_FINAL): run make meco-layout"; exit 1; }
	mkdir -p $(ECO2_BUILD)
	python3 eco2/untrue_crossings.py $(MECO_CONFIG) $(ECO2_OLD_CROSSINGS)
	@signoff run $(ECO2_OLD_CROSSINGS) --only crossings --out $(ECO2_BUILD)/crossings-1.4 > $(ECO2_BUILD)/crossings-1.4.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR)|^ +(fail|error)" $(ECO2_BUILD)/crossings-1.4.log | cut -c1-400; \
	  if [ $$status -eq 1 ] && grep -q "to u_mem_up_sync.sync_meta" $(ECO2_BUILD)/crossings-1.4.log; then \
	    echo "eco2-crossings-1.4: the crossing check failed on release 1.4 as expected"; \
	  else \
	    echo "eco2-crossings-1.4: the crossing check did not refuse the gate in front of u_mem_up_sync (exit $$status)"; exit 1; \
	  fi
