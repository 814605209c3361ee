# Repair level hiu_eco2: sources with the rejection queue of eight headers a host and the registered mem_up flag

ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_STAMP := $(ECO2_SRC)/.patched
ECO2_PATCHES = $(MECO_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)
ECO2_JSON := eco/design_eco2.json
ECO2_BENCH_GOAL ?= bench

# The new bench on the RTL of release 1.4, which its single-host phase must fail
ECO2_OLD_SRC := $(ECO2_BUILD)/src-1.4
ECO2_OLD_STAMP := $(ECO2_OLD_SRC)/.patched
ECO2_OLD_PATCHES = $(MECO_PATCHES) $(wildcard eco/eco2_tb.patch)
ECO2_OLD_JSON := $(ECO2_BUILD)/design_eco2_old.json

# RTL files of the copy, relative to it
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')

.PHONY: eco2-src eco2-inputs-changed eco2-bench eco2-lint eco2-synth eco2-old-src eco2-old-inputs-changed \
        eco2-bench-old

# Redo a copy when the set of patches or the description differs from the one it was made with
ECO2_INPUTS = $(ECO2_PATCHES) $(ECO2_JSON)
ifneq ($(shell cat $(ECO2_STAMP) 2>/dev/null),$(strip $(ECO2_INPUTS)))
$(ECO2_STAMP): eco2-inputs-changed
endif
ECO2_OLD_INPUTS = $(ECO2_OLD_PATCHES) $(ECO2_JSON)
ifneq ($(shell cat $(ECO2_OLD_STAMP) 2>/dev/null),$(strip $(ECO2_OLD_INPUTS)))
$(ECO2_OLD_STAMP): eco2-old-inputs-changed
endif

eco2-inputs-changed eco2-old-inputs-changed:

# Copy the frozen sources afresh with the patches of release 1.4 and the repair's own patches
eco2-src:
	rm -f $(ECO2_STAMP)
	$(MAKE) --no-print-directory $(ECO2_STAMP)

$(ECO2_STAMP): $(ECO2_PATCHES) $(ECO2_JSON) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv)
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES),$(ECO2_JSON))
	echo "$(strip $(ECO2_INPUTS))" > $@

# Run the bench at 1.0 ns (ECO2_BENCH_GOAL=bench-one TEST=name for one run)
eco2-bench: $(ECO2_STAMP)
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -I $(CURDIR) -f $(CURDIR)/tb/tb.mk SHELL=$(SHELL) \
	  BUILD=$(abspath $(ECO2_BUILD)) TB_DIR=$(abspath $(ECO2_BUILD)/tb) TB_PERIOD_NS=1.0 $(ECO2_BENCH_GOAL)

# The repair's bench on the RTL of release 1.4, in a copy of its own (ECO2_BENCH_GOAL and TEST as above)
eco2-old-src:
	rm -f $(ECO2_OLD_STAMP)
	$(MAKE) --no-print-directory $(ECO2_OLD_STAMP)

$(ECO2_OLD_STAMP): $(ECO2_OLD_PATCHES) $(ECO2_JSON) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv)
	mkdir -p $(ECO2_BUILD)
	sed 's#build/eco2/src/#build/eco2/src-1.4/#g' $(ECO2_JSON) > $(ECO2_OLD_JSON)
	$(call patched_copy,$(ECO2_OLD_SRC),$(ECO2_OLD_PATCHES),$(ECO2_OLD_JSON))
	echo "$(strip $(ECO2_OLD_INPUTS))" > $@

eco2-bench-old: $(ECO2_OLD_STAMP)
	$(MAKE) --no-print-directory -C $(ECO2_OLD_SRC) -I $(CURDIR) -f $(CURDIR)/tb/tb.mk SHELL=$(SHELL) \
	  BUILD=$(abspath $(ECO2_BUILD)/old) TB_DIR=$(abspath $(ECO2_BUILD)/old/tb) TB_PERIOD_NS=1.0 $(ECO2_BENCH_GOAL)

# Lint the patched RTL with every warning, the kit's cell models excepted
eco2-lint: $(ECO2_STAMP)
	mkdir -p $(ECO2_BUILD)/lint
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(TB_CELL_DIR) > $(ECO2_BUILD)/lint/cells.vlt
	cd $(ECO2_SRC) && verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module hiu \
	  $(abspath $(ECO2_BUILD)/lint/cells.vlt) $(ECO2_RTL) $(TB_MACRO_MODEL) $(TB_CELLS) \
	  2>&1 | tee $(abspath $(ECO2_BUILD)/lint/lint.log); test $${PIPESTATUS[0]} -eq 0
	@echo "Lint clean: $(words $(ECO2_RTL)) files"
