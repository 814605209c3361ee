# Release 1.3: the compact derivative

COMPACT_BUILD := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_STAMP := $(COMPACT_SRC)/.patched
COMPACT_PATCHES = $(GRADE_PATCHES)
COMPACT_JSON := compact/design_compact.json
COMPACT_CONFIG := signoff/hiu_compact.toml
COMPACT_FLOW := $(COMPACT_BUILD)/flow
COMPACT_FINAL := $(COMPACT_FLOW)/final
COMPACT_SIGNOFF := $(COMPACT_BUILD)/signoff/hiu_compact

# Outline and placement of the derivative
COMPACT_UTILIZATION ?= 0.62
COMPACT_PLACE_DENSITY ?= 0.70
COMPACT_MACRO_CHANNEL ?= 10.8

# RTL files of the copy, without the macro's model
COMPACT_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(COMPACT_JSON)"))["files"] \
  if "/models/" not in f))')

# Run a stage of the base flow in the derivative's build folder, with its sources and settings
# The base grade's placed DEF gives every edge its pin order.
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_FILES="$(COMPACT_RTL)" \
  XCHECK_RTL="$(COMPACT_RTL)" START_UTILIZATION=$(COMPACT_UTILIZATION) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) \
  MACRO_CHANNEL=$(COMPACT_MACRO_CHANNEL) PIN_ORDER_DEF=$(abspath $(PLACED_DEF)) SIGNOFF_CONFIG=$(COMPACT_CONFIG)

.PHONY: compact-src compact-inputs-changed compact-bench compact-synth compact-place compact-equiv compact-early \
        compact-check-floorplan compact-check-floorplan-bad compact-cts compact-grt compact-route compact-layout \
        compact-signoff-timing compact-eco compact-signoff compact-checks compact-kill-sets compact-views compact-image compact-all \
        compact-ci

# Redo the copy when the set of patches or the description differs from the one it was made with
COMPACT_INPUTS = $(COMPACT_PATCHES) $(COMPACT_JSON)
ifneq ($(shell cat $(COMPACT_STAMP) 2>/dev/null),$(strip $(COMPACT_INPUTS)))
$(COMPACT_STAMP): compact-inputs-changed
endif

compact-inputs-changed:

# Copy the frozen sources afresh with the patches of 1.1 and the bench patch of 1.2
compact-src:
	rm -f $(COMPACT_STAMP)
	$(MAKE) --no-print-directory $(COMPACT_STAMP)

$(COMPACT_STAMP): $(COMPACT_PATCHES) $(COMPACT_JSON) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv)
	$(call patched_copy,$(COMPACT_SRC),$(COMPACT_PATCHES),$(COMPACT_JSON))
	echo "$(strip $(COMPACT_INPUTS))" > $@

# Run the twelve bench runs at 1.0 ns (COMPACT_BENCH_GOAL=bench-one TEST=name for one)
COMPACT_BENCH_GOAL ?= bench
compact-bench: $(COMPACT_STAMP)
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) -I $(CURDIR) -f $(CURDIR)/tb/tb.mk SHELL=$(SHELL) \
	  BUILD=$(abspath $(COMPACT_BUILD)) TB_DIR=$(abspath $(COMPACT_BUILD)/tb) TB_PERIOD_NS=1.0 $(COMPACT_BENCH_GOAL)

# Synthesis and the flow through global placement
compact-synth: $(COMPACT_STAMP)
	$(COMPACT_MAKE) synth

compact-place: $(COMPACT_STAMP) $(PLACED_DEF)
	$(COMPACT_MAKE) place

compact-equiv: compact-place
	$(COMPACT_MAKE) equiv

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/hiu_placed.def --out $(COMPACT_BUILD)/signoff-early

# Floorplan and scan check of the placed derivative
compact-check-floorplan: compact-place
	$(COMPACT_MAKE) check-floorplan

# Expect the check to refuse the derivative's placed design against the base grade's utilization
compact-check-floorplan-bad: compact-place
	@$(COMPACT_MAKE) check-floorplan START_UTILIZATION=0.54 > $(COMPACT_FLOW)/floorplan_base_band.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|ERROR)" $(COMPACT_FLOW)/floorplan_base_band.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  starting utilization .*, not 54%" $(COMPACT_FLOW)/floorplan_base_band.log && \
	     grep -q "^FAIL  placed utilization .* around the 54% start" $(COMPACT_FLOW)/floorplan_base_band.log; then \
	    echo "compact-check-floorplan-bad: the check failed against the base band as expected"; \
	  else \
	    echo "compact-check-floorplan-bad: the check did not refuse the base band (exit $$status)"; exit 1; \
	  fi

# Clock trees, routing, the final layout and the hold ECO on sign-off's parasitics
compact-cts: compact-place
	$(COMPACT_MAKE) cts

# Global route alone, with the demand map in $(COMPACT_FLOW)/congestion_map.txt
compact-grt: compact-cts
	$(COMPACT_MAKE) grt

compact-route: compact-cts
	$(COMPACT_MAKE) route

compact-layout: compact-route
	$(COMPACT_MAKE) layout

compact-signoff-timing:
	$(COMPACT_MAKE) signoff-timing

compact-eco:
	$(COMPACT_MAKE) eco

# Whole sign-off of the final layout (COMPACT_SIGNOFF_ARGS=--release for the release run)
compact-signoff:
	$(COMPACT_MAKE) signoff-run SIGNOFF_ARGS="$(COMPACT_SIGNOFF_ARGS)"

# Own measurements, and the scan shift and reset checks of the final netlist
compact-checks:
	@status=0; \
	$(COMPACT_MAKE) measure || status=1; \
	$(COMPACT_MAKE) final-netlist-checks || status=1; \
	echo "make compact-checks: measurements and final-netlist checks of the derivative $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Every mutant that the bench caught in the release run of 1.2 must still be caught
COMPACT_KILL_REFERENCE := grade/mutants_release_1.2.csv

compact-kill-sets:
	python3 grade/kill_sets.py --compare $(COMPACT_KILL_REFERENCE) $(COMPACT_SIGNOFF)/mutants/mutants.csv

# Hand-off views and their check
compact-views:
	$(COMPACT_MAKE) views

# Picture of the final layout
compact-image:
	@test -s $(COMPACT_FINAL)/hiu.def || { echo "No final DEF at $(COMPACT_FINAL)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(COMPACT_FINAL)/hiu.def $(PLATFORM_LEF_DIR) doc/img/hiu_compact_layout.png

# Every stage from the RTL to the sign-off and checks, as make signoff runs it
compact-all:
	$(MAKE) --no-print-directory compact-layout
	$(MAKE) --no-print-directory compact-signoff-timing || \
	  echo "make compact-all: timing before the ECO has misses, which the ECO repairs"
	$(MAKE) --no-print-directory compact-eco
	@status=0; \
	$(MAKE) --no-print-directory compact-signoff COMPACT_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory compact-kill-sets || status=1; \
	echo "make compact-all: derivative layout, sign-off and checks $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status
