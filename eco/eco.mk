# Engineering change 1

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_STAMP := $(ECO1_SRC)/.patched
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO1_JSON = $(firstword $(wildcard eco/design_eco1.json) design.json)
ECO1_BENCH_GOAL ?= bench

# RTL files of the copy, relative to it, read when a recipe runs
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

.PHONY: eco1-src eco1-bench eco1-lint eco1-synth

# Redo the copy when the set of patches or the description differs from the one it was made with
ECO1_INPUTS = $(ECO1_PATCHES) $(ECO1_JSON)
ifneq ($(shell cat $(ECO1_STAMP) 2>/dev/null),$(strip $(ECO1_INPUTS)))
$(ECO1_STAMP): eco1-inputs-changed
endif

.PHONY: eco1-inputs-changed
eco1-inputs-changed:

# Copy the frozen sources afresh and patch them
eco1-src:
	rm -f $(ECO1_STAMP)
	$(MAKE) --no-print-directory $(ECO1_STAMP)

# Copy the frozen sources to $(1) and apply the patches $(2) in order. Patch refuses any hunk that does not fit
# exactly, so that a stale patch stops the build. The design description $(3) becomes the copy's design.json, with
# its paths into the copy made relative to the copy, and every file that it lists must exist there.
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb models design.json $(1)/
	for patch_file in $(2); do \
	  echo "Applying $$patch_file"; \
	  patch -d $(1) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@! find $(1) -name '*.rej' | grep .
	python3 -c 'import json, os, sys; \
	  prefix = sys.argv[2] + "/"; \
	  local = lambda v: {k: local(x) for k, x in v.items()} if isinstance(v, dict) else \
	    [local(x) for x in v] if isinstance(v, list) else \
	    v[len(prefix):] if isinstance(v, str) and v.startswith(prefix) else v; \
	  design = local(json.load(open(sys.argv[1]))); \
	  json.dump(design, open(sys.argv[2] + "/design.json", "w"), indent=2); \
	  missing = [f for f in design["files"] + design["bench"]["files"] if not os.path.isfile(sys.argv[2] + "/" + f)]; \
	  sys.exit("Missing from the copy: " + " ".join(missing) if missing else 0)' $(3) $(1)
	@echo "Sources of $(3) with $(words $(2)) patches in $(1)"
endef

$(ECO1_STAMP): $(ECO1_PATCHES) $(ECO1_JSON) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv)
	$(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES),$(ECO1_JSON))
	echo "$(strip $(ECO1_INPUTS))" > $@

# Build and run the bench in the copy with the recipe of tb/tb.mk
# Set ECO1_BENCH_GOAL=bench-one TEST=name for a single run.
eco1-bench: $(ECO1_STAMP)
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -I $(CURDIR) -f $(CURDIR)/tb/tb.mk SHELL=$(SHELL) \
	  BUILD=$(abspath $(ECO1_DIR)) TB_DIR=$(abspath $(ECO1_DIR)/tb) $(ECO1_BENCH_GOAL)

# Lint the patched RTL with every warning, the kit's cell models excepted
eco1-lint: $(ECO1_STAMP)
	mkdir -p $(ECO1_DIR)/lint
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(TB_CELL_DIR) > $(ECO1_DIR)/lint/cells.vlt
	cd $(ECO1_SRC) && verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module hiu \
	  $(abspath $(ECO1_DIR)/lint/cells.vlt) $(ECO1_RTL) $(TB_MACRO_MODEL) $(TB_CELLS) \
	  2>&1 | tee $(abspath $(ECO1_DIR)/lint/lint.log); test $${PIPESTATUS[0]} -eq 0
	@echo "Lint clean: $(words $(ECO1_RTL)) files"

# Synthesize the patched RTL for the size comparison
eco1-synth: $(ECO1_STAMP)
	mkdir -p $(ECO1_DIR)/synth
	$(SYNTH_RUN) $(ECO1_DIR)/synth $(FUNC_SDC) $(addprefix $(ECO1_SRC)/,$(filter-out models/%,$(ECO1_RTL))) \
	  > $(ECO1_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO1_DIR)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO1_DIR)/synth/synth_results.txt
