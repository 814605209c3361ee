# Layout flow through global placement

FLOW_BUILD := $(BUILD)/flow
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/hiu/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/hiu/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/hiu/base
SYNTH_DIR := $(FLOW_BUILD)/synth
PLACED_DEF := $(FLOW_BUILD)/hiu_placed.def
PLACED_NETLIST := $(FLOW_BUILD)/hiu_placed.v
EQUIV_DIR := $(FLOW_BUILD)/equiv
FUNC_SDC := constraints/hiu_func.sdc
SHIFT_SDC := constraints/hiu_shift.sdc

# RTL sources, without the macro's simulation model
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))' 2>/dev/null)

# Cells kept from placement and repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG* DHL* DLL*

# Outline and placement settings, which a derivative sets for itself
START_UTILIZATION ?= 0.54
PLACE_DENSITY ?= 0.62
MACRO_CHANNEL ?= 10.8
# Die width and height (um) of an earlier release to keep, in place of the outline derived from utilization
FIXED_DIE_SIZE ?=

ORFS_STEPS := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
              do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
        HIU_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
        DONT_USE_CELLS='$(DONT_USE)' SCAN_CHAIN_FILE=$(abspath $(FLOW_BUILD)/scan_chains.tsv) \
        PLACE_SUMMARY_FILE=$(abspath $(FLOW_BUILD)/place_summary.txt) START_UTILIZATION=$(START_UTILIZATION) \
        PLACE_DENSITY=$(PLACE_DENSITY) MACRO_CHANNEL=$(MACRO_CHANNEL) PIN_ORDER_DEF=$(PIN_ORDER_DEF) \
        FIXED_DIE_SIZE='$(FIXED_DIE_SIZE)'

.PHONY: synth place equiv flow-check-logs

synth: $(SYNTH_DIR)/hiu.v

$(SYNTH_DIR)/hiu.v: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	@test -n "$(RTL_FILES)" || { echo "No RTL files: design.json is missing or empty"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis of $(words $(RTL_FILES)) files"
	$(SYNTH_RUN) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth_results.txt

place: $(PLACED_DEF)

PLACE_SCRIPTS := flow/floorplan.tcl flow/post_floorplan.tcl flow/keepout.tcl flow/scan_replace.tcl flow/macro_place.tcl \
                 flow/io_pins.tcl flow/pdn.tcl flow/scan_stitch.tcl flow/post_place.tcl flow/keepout_clear.tcl \
                 flow/place_checks.tcl flow/write_placed.tcl flow/pin_order.tcl

$(PLACED_DEF): $(SYNTH_DIR)/hiu.v $(FUNC_SDC) $(PLACE_SCRIPTS) flow/config.mk
	@mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/[123]_* $(FLOW_BUILD)/place_summary.txt $(FLOW_BUILD)/scan_chains.tsv
	cp $(SYNTH_DIR)/hiu.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(ORFS_STEPS)
	$(MAKE) --no-print-directory flow-check-logs
	ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb DEF_FILE=$@ VERILOG_FILE=$(PLACED_NETLIST) $(PNR_RUN) flow/write_placed.tcl
	@cat $(FLOW_BUILD)/place_summary.txt

# Fail on constraints that match nothing
flow-check-logs:
	@echo "Checking flow logs for constraints that match nothing"
	@test -s $(ORFS_LOGS)/2_1_floorplan.log
	@! grep -H -E "STA-(0363|0364|0365|0366|0367|0471)|not found\." $(ORFS_LOGS)/*.log

include flow/backend_targets.mk

# Prove the placed netlist equal to the RTL
equiv: $(EQUIV_DIR)/report.json

$(EQUIV_DIR)/report.json: $(PLACED_DEF) $(EQUIV_JOB)
	@echo "Equivalence of the placed netlist with the RTL"
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in
	cp $(PLACED_NETLIST) $(EQUIV_DIR)/in/hiu_placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/st
	@$(call EQUIV_CHECK,$(EQUIV_DIR),$(abspath $(RTL_FILES)))

# Whole CI: sources, flow to global placement, equivalence, early sign-off and the floorplan check, of the base grade
# and of the compact derivative
SIGNOFF_CI_BENCH := $(BUILD)/signoff-ci-bench
SIGNOFF_CI_EARLY := $(BUILD)/signoff-ci-early

.PHONY: ci ci-bench ci-layout ci-early
# The bench's sign-off, mostly mutants, runs beside the layout stages, because neither reads the other's results.
ci:
	@echo "CI 1/6 runs beside CI 2/6 to 5/6, its log in $(BUILD)/ci-bench.log"
	$(MAKE) --no-print-directory -j 2 ci-bench ci-layout
	@echo "CI 6/6: scan shift and reset checks, and each own check on a bad input"
	$(MAKE) --no-print-directory -j1 dft-checks measure-selftest reset-xcheck-selftest scan-shift-selftest \
	  grade-kill-sets-selftest meco-kill-sets-selftest
	@echo "ci: 6 passed, 0 failed"

ci-bench:
	@echo "CI 1/6: sign-off of lock, design, bench, coverage and mutants, started $$(date -u +%H:%M:%S)"
	@signoff run signoff/hiu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_BENCH) \
	  > $(BUILD)/ci-bench.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +(fail|error)" $(BUILD)/ci-bench.log; \
	  echo "CI 1/6 ended $$(date -u +%H:%M:%S), exit $$status"; exit $$status

ci-layout:
	@echo "CI 1/6, continued: the patched sources and sign-off configurations of 1.1, of the 1.1 GHz grade, of the compact derivative, of the spare-cell base, of the metal-only ECO and of the repair level"
	$(MAKE) --no-print-directory -j1 eco1-src grade-src compact-src spare-src meco-src eco2-src
	signoff validate signoff/hiu_eco1.toml
	signoff validate signoff/hiu_1100mhz.toml
	signoff validate signoff/hiu_compact.toml
	signoff validate signoff/hiu_spare.toml
	signoff validate signoff/hiu_meco.toml
	signoff validate signoff/hiu_eco2.toml
	@echo "CI 2/6: synthesis and flow through global placement, of the base grade, the compact derivative and the repair level, started $$(date -u +%H:%M:%S)"
	$(MAKE) --no-print-directory -j1 place
	$(MAKE) --no-print-directory -j1 compact-place
	$(MAKE) --no-print-directory -j1 eco2-place
	@echo "CI 3/6: equivalence of the placed netlists, started $$(date -u +%H:%M:%S)"
	$(MAKE) --no-print-directory -j1 equiv
	$(MAKE) --no-print-directory -j1 compact-equiv
	$(MAKE) --no-print-directory -j1 eco2-equiv
	@echo "CI 4/6: early sign-off of the three placed designs, side by side, started $$(date -u +%H:%M:%S)"
	$(MAKE) --no-print-directory -j 3 ci-early
	@echo "CI 5/6: floorplan and scan check of the three placed designs, and each on a bad input, started $$(date -u +%H:%M:%S)"
	$(MAKE) --no-print-directory -j1 check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory -j1 compact-check-floorplan compact-check-floorplan-bad
	$(MAKE) --no-print-directory -j1 eco2-check-floorplan-placed eco2-check-floorplan-bad
	@echo "CI 2/6 to 5/6 ended $$(date -u +%H:%M:%S)"

ci-early: ci-early-base compact-early eco2-early

.PHONY: ci-early-base
ci-early-base:
	signoff run signoff/hiu.toml --early $(PLACED_DEF) --out $(SIGNOFF_CI_EARLY)
