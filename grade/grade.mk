# Release 1.2: the 1.1 GHz grade

GRADE_DIR := $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_STAMP := $(GRADE_SRC)/.patched
GRADE_PATCHES = $(ECO1_PATCHES) grade/tb.patch
GRADE_JSON := grade/design_1100mhz.json
GRADE_BENCH_GOAL ?= bench

# Run the bench at the period of the description's first clock, as sign-off does, unless TB_PERIOD_NS is given
GRADE_PERIOD_NS = $(if $(filter command line,$(origin TB_PERIOD_NS)),$(TB_PERIOD_NS),$(shell python3 -c \
  'import json; print(json.load(open("$(GRADE_JSON)"))["clocks"][0]["period_ns"])'))

.PHONY: grade-src grade-bench grade-inputs-changed

# Redo the copy when the set of patches or the description differs from the one it was made with
GRADE_INPUTS = $(GRADE_PATCHES) $(GRADE_JSON)
ifneq ($(shell cat $(GRADE_STAMP) 2>/dev/null),$(strip $(GRADE_INPUTS)))
$(GRADE_STAMP): grade-inputs-changed
endif

grade-inputs-changed:

# Copy the frozen sources afresh and apply both patches of 1.1, then the grade's own bench patch
grade-src:
	rm -f $(GRADE_STAMP)
	$(MAKE) --no-print-directory $(GRADE_STAMP)

$(GRADE_STAMP): $(GRADE_PATCHES) $(GRADE_JSON) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv)
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES),$(GRADE_JSON))
	echo "$(strip $(GRADE_INPUTS))" > $@

# Build and run the bench in the copy with the recipe of tb/tb.mk
# Set GRADE_BENCH_GOAL=bench-one TEST=name for a single run.
grade-bench: $(GRADE_STAMP)
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -I $(CURDIR) -f $(CURDIR)/tb/tb.mk SHELL=$(SHELL) \
	  BUILD=$(abspath $(GRADE_DIR)) TB_DIR=$(abspath $(GRADE_DIR)/tb) TB_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  $(GRADE_BENCH_GOAL)
