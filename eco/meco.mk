# Release 1.4: sources of the metal-only ECO, the log overflow interrupt

MECO_BUILD := $(BUILD)/meco
MECO_SRC := $(MECO_BUILD)/src
MECO_STAMP := $(MECO_SRC)/.patched
MECO_PATCHES = $(GRADE_PATCHES) eco/meco_rtl.patch $(wildcard eco/meco_tb.patch)
MECO_JSON := eco/design_meco.json
MECO_BENCH_GOAL ?= bench

# RTL files of the copy, relative to it
MECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_SRC)/design.json"))["files"]))')

.PHONY: meco-src meco-inputs-changed meco-bench meco-lint meco-synth meco-kill-sets-selftest

# Redo the copy when the set of patches or the description differs from the one it was made with
MECO_INPUTS = $(MECO_PATCHES) $(MECO_JSON)
ifneq ($(shell cat $(MECO_STAMP) 2>/dev/null),$(strip $(MECO_INPUTS)))
$(MECO_STAMP): meco-inputs-changed
endif

meco-inputs-changed:

# Copy the frozen sources afresh with the patches of 1.1, the bench patch of 1.2 and the ECO's own patches
meco-src:
	rm -f $(MECO_STAMP)
	$(MAKE) --no-print-directory $(MECO_STAMP)

$(MECO_STAMP): $(MECO_PATCHES) $(MECO_JSON) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv)
	$(call patched_copy,$(MECO_SRC),$(MECO_PATCHES),$(MECO_JSON))
	echo "$(strip $(MECO_INPUTS))" > $@

# Run the bench at 1.0 ns (MECO_BENCH_GOAL=bench-one TEST=name for one run)
meco-bench: $(MECO_STAMP)
	$(MAKE) --no-print-directory -C $(MECO_SRC) -I $(CURDIR) -f $(CURDIR)/tb/tb.mk SHELL=$(SHELL) \
	  BUILD=$(abspath $(MECO_BUILD)) TB_DIR=$(abspath $(MECO_BUILD)/tb) TB_PERIOD_NS=1.0 $(MECO_BENCH_GOAL)

# Lint the patched RTL with every warning, the kit's cell models excepted
meco-lint: $(MECO_STAMP)
	mkdir -p $(MECO_BUILD)/lint
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(TB_CELL_DIR) > $(MECO_BUILD)/lint/cells.vlt
	cd $(MECO_SRC) && verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module hiu \
	  $(abspath $(MECO_BUILD)/lint/cells.vlt) $(MECO_RTL) $(TB_MACRO_MODEL) $(TB_CELLS) \
	  2>&1 | tee $(abspath $(MECO_BUILD)/lint/lint.log); test $${PIPESTATUS[0]} -eq 0
	@echo "Lint clean: $(words $(MECO_RTL)) files"

# Synthesize the patched RTL: the reference of the ECO's equivalence and of its netlist difference
meco-synth: $(MECO_STAMP)
	mkdir -p $(MECO_BUILD)/synth
	$(SYNTH_RUN) $(MECO_BUILD)/synth $(FUNC_SDC) $(addprefix $(MECO_SRC)/,$(filter-out models/%,$(MECO_RTL))) \
	  > $(MECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(MECO_BUILD)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(MECO_BUILD)/synth/synth_results.txt

# Pair the draws by change: a shifted copy of the reference must pass, and losing one caught mutant must fail
MECO_KILL_REFERENCE := grade/mutants_release_1.2.csv

meco-kill-sets-selftest:
	mkdir -p $(MECO_BUILD)
	awk -F, 'BEGIN {OFS = ","} NR > 2 {sub(/:[0-9]+:/, ":90:", $$5)} {print}' $(MECO_KILL_REFERENCE) \
	  > $(MECO_BUILD)/mutants_shifted.csv
	python3 grade/kill_sets.py --compare-patched $(MECO_KILL_REFERENCE) $(MECO_BUILD)/mutants_shifted.csv > /dev/null
	awk -F, 'BEGIN {OFS = ","} done || $$3 != "caught" {print; next} {$$3 = "survived"; done = 1; print}' \
	  $(MECO_BUILD)/mutants_shifted.csv > $(MECO_BUILD)/mutants_shifted_lost.csv
	! python3 grade/kill_sets.py --compare-patched $(MECO_KILL_REFERENCE) $(MECO_BUILD)/mutants_shifted_lost.csv
	@echo "meco-kill-sets-selftest: a shifted draw passes and a lost mutant fails the comparison"
