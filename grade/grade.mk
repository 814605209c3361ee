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

# The grade's bench at the clk_core period of 1.1
# A scratch description and configuration at 1.0 ns run the twelve runs and the mutant check on the grade's sources,
# and every mutant that the bench of 1.1 caught in its release run must still be caught.
# SIGNOFF_JOBS limits the cores that the sign-off command takes.
GRADE_OLD_DIR := $(GRADE_DIR)/old_period
GRADE_OLD_OUT := $(BUILD)/signoff/hiu_1100mhz_1000ps
GRADE_KILL_REFERENCE := grade/mutants_release_1.1.csv

.PHONY: grade-old-period grade-kill-sets-selftest

grade-old-period: $(GRADE_STAMP)
	mkdir -p $(GRADE_OLD_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["clocks"][0].update(period_ns=1.0, target_ns=1.0); json.dump(d, sys.stdout, indent=2)' \
	  $(GRADE_JSON) > $(GRADE_OLD_DIR)/design.json
	sed 's|^design = .*|design = "$(GRADE_OLD_DIR)/design.json"|' signoff/hiu_1100mhz.toml \
	  > $(GRADE_OLD_DIR)/hiu_1100mhz_1000ps.toml
	grep -q '^design = "$(GRADE_OLD_DIR)/design.json"' $(GRADE_OLD_DIR)/hiu_1100mhz_1000ps.toml
	signoff run $(GRADE_OLD_DIR)/hiu_1100mhz_1000ps.toml --only bench,mutants --out $(GRADE_OLD_OUT) \
	  $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
	python3 grade/kill_sets.py --compare $(GRADE_KILL_REFERENCE) $(GRADE_OLD_OUT)/mutants/mutants.csv

# Lose one caught mutant of the reference, which the comparison must refuse
grade-kill-sets-selftest:
	mkdir -p $(GRADE_DIR)
	awk -F, 'done || $$3 != "caught" {print; next} {sub(/,caught,/, ",survived,"); done = 1; print}' \
	  $(GRADE_KILL_REFERENCE) > $(GRADE_DIR)/mutants_lost.csv
	! python3 grade/kill_sets.py --compare $(GRADE_KILL_REFERENCE) $(GRADE_DIR)/mutants_lost.csv
	@echo "grade-kill-sets-selftest: a lost mutant fails the comparison"
