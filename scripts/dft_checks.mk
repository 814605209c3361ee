# DFT checks

include tools/sim_checks.mk

DFT_BUILD := $(BUILD)/dft
DFT_THREADS ?= 2
DFT_SEED ?= 1
DFT_CELLS := $(DFT_BUILD)/cells.v
DFT_MACRO_MODEL := models/fakeregfile_128x64.sv

# Flow outputs
SCAN_NETLIST ?= $(BUILD)/flow/hiu_placed.def
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.tsv
XCHECK_NETLIST ?= $(SCAN_NETLIST)

# RTL from design.json, without the macro model
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))' 2>/dev/null)

SCAN_FILES := $(DFT_CELLS) $(DFT_MACRO_MODEL) scripts/scan_shift/scan_shift_tb.sv
XCHECK_DIR := $(DFT_BUILD)/xcheck
SCAN_DIR := $(DFT_BUILD)/scan
SELFTEST_DIR := $(DFT_BUILD)/selftest
XCHECK_LOGS = $(XCHECK_DIR)/rtl.log $(if $(wildcard $(XCHECK_NETLIST)),$(XCHECK_DIR)/netlist.log)

.PHONY: dft-checks reset-xcheck scan-shift reset-xcheck-selftest scan-shift-selftest

# Write Verilog netlist $(2) from the DEF or Verilog netlist $(1)
define dft_netlist
	@test -s $(1) || { echo "FAIL: no netlist at $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@case $(1) in \
	  *.def) echo "Writing a Verilog netlist from $(1)"; \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(1) NETLIST_FILE=$(2) \
	      $(DFT_NETLIST_RUN) scripts/scan_shift/def_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; } ;; \
	  *.v) cp $(1) $(2) ;; \
	  *) echo "FAIL: $(1) is neither DEF nor Verilog"; exit 1 ;; \
	esac
endef

# Simulate files $(2) with top $(3) and plusargs $(4), logging to $(1) with the exit status
define dft_run
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1:.log=.f)
	@$(call DFT_SIM,$(1:.log=.f),$(3),$(DFT_SEED)) $(4) 2>&1 | tee $(1); echo "exit status $${PIPESTATUS[0]}" >> $(1)
endef

# Run a bad input into its log alone, so that its failing tally does not read as the run's own result
define dft_run_quiet
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1:.log=.f)
	@$(call DFT_SIM,$(1:.log=.f),$(3),$(DFT_SEED)) $(4) > $(1) 2>&1; echo "exit status $$?" >> $(1)
endef

$(DFT_CELLS): scripts/scan_shift/cell_models.sh
	@scripts/scan_shift/cell_models.sh $@

dft-checks:
	@status=0; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	echo "DFT checks, all runs:"; \
	scripts/scan_shift/tally.sh $(XCHECK_LOGS) $(SCAN_DIR)/shift.log || status=1; \
	exit $$status

# Four-state reset check of the RTL and of the flow netlist
reset-xcheck: $(DFT_CELLS)
	@test -n "$(XCHECK_RTL)" || { echo "FAIL: no RTL files in design.json"; exit 1; }
	@rm -f $(XCHECK_DIR)/*.log
	@echo "Reset check on the RTL"
	$(call dft_run,$(XCHECK_DIR)/rtl.log,$(XCHECK_RTL) $(DFT_MACRO_MODEL) $(DFT_CELLS) scripts/reset_xcheck.sv,reset_xcheck_tb)
	$(if $(wildcard $(XCHECK_NETLIST)),$(call dft_netlist,$(XCHECK_NETLIST),$(XCHECK_DIR)/hiu.v))
	$(if $(wildcard $(XCHECK_NETLIST)),@echo "Reset check on $(XCHECK_NETLIST)",@echo "note: no flow netlist at $(XCHECK_NETLIST), so only the RTL was checked")
	$(if $(wildcard $(XCHECK_NETLIST)),$(call dft_run,$(XCHECK_DIR)/netlist.log,$(DFT_CELLS) $(DFT_MACRO_MODEL) $(XCHECK_DIR)/hiu.v scripts/reset_xcheck.sv,reset_xcheck_tb))
	@scripts/scan_shift/tally.sh $(XCHECK_LOGS)

# Scan shift through every chain of the stitched netlist
scan-shift: $(DFT_CELLS)
	@test -s $(SCAN_CHAINS) || { echo "FAIL: no chain file at $(SCAN_CHAINS)"; exit 1; }
	@rm -f $(SCAN_DIR)/shift.log
	$(call dft_netlist,$(SCAN_NETLIST),$(SCAN_DIR)/hiu.v)
	@tclsh scripts/scan_shift/chain_flops.tcl $(SCAN_CHAINS) $(SCAN_DIR)/chain_flops.sv scan_shift_tb.dut
	@echo "Scan shift on $(SCAN_NETLIST)"
	$(call dft_run,$(SCAN_DIR)/shift.log,$(SCAN_FILES) $(SCAN_DIR)/hiu.v $(SCAN_DIR)/chain_flops.sv,scan_shift_tb,+chains=$(SCAN_CHAINS))
	@scripts/scan_shift/tally.sh $(SCAN_DIR)/shift.log

# Show that each check fails on a bad input
reset-xcheck-selftest: $(DFT_CELLS)
	@test -n "$(XCHECK_RTL)" || { echo "FAIL: no RTL files in design.json"; exit 1; }
	@echo "Reset check on RTL without the reset of mem_req_valid (must fail)"
	@rm -rf $(SELFTEST_DIR)/rtl $(SELFTEST_DIR)/xcheck.log
	@tclsh tests/cases/reset_dropped.tcl $(SELFTEST_DIR)/rtl $(XCHECK_RTL) > /dev/null
	$(call dft_run_quiet,$(SELFTEST_DIR)/xcheck.log,$(addprefix $(SELFTEST_DIR)/rtl/,$(notdir $(XCHECK_RTL))) $(DFT_MACRO_MODEL) $(DFT_CELLS) scripts/reset_xcheck.sv,reset_xcheck_tb)
	@! scripts/scan_shift/tally.sh $(SELFTEST_DIR)/xcheck.log > /dev/null
	@grep -q "^FAIL: mem_req_valid unknown" $(SELFTEST_DIR)/xcheck.log
	@echo "Reset check failed on the bad RTL as it should"
	@echo "1 passed, 0 failed"

scan-shift-selftest: $(DFT_CELLS)
	@test -s $(SCAN_CHAINS) || { echo "FAIL: no chain file at $(SCAN_CHAINS)"; exit 1; }
	@echo "Scan shift with scan_in[0] and scan_in[1] swapped (must fail)"
	@rm -f $(SELFTEST_DIR)/shift.log
	$(call dft_netlist,$(SCAN_NETLIST),$(SELFTEST_DIR)/hiu.v)
	@tclsh tests/cases/scan_swap_inputs.tcl $(SELFTEST_DIR)/hiu.v $(SELFTEST_DIR)/hiu_swapped.v
	@tclsh scripts/scan_shift/chain_flops.tcl $(SCAN_CHAINS) $(SELFTEST_DIR)/chain_flops.sv scan_shift_tb.dut
	$(call dft_run_quiet,$(SELFTEST_DIR)/shift.log,$(SCAN_FILES) $(SELFTEST_DIR)/hiu_swapped.v $(SELFTEST_DIR)/chain_flops.sv,scan_shift_tb,+chains=$(SCAN_CHAINS))
	@! scripts/scan_shift/tally.sh $(SELFTEST_DIR)/shift.log > /dev/null
	@grep -q "^FAIL: chain 0, .* matches scan_in\[1\]" $(SELFTEST_DIR)/shift.log
	@grep -q "^FAIL: chain 1, .* matches scan_in\[0\]" $(SELFTEST_DIR)/shift.log
	@echo "Scan shift failed on the swapped inputs as it should"
	@echo "1 passed, 0 failed"
