# Own measurements on the final layout

FINAL_DEF ?= $(BUILD)/final/hiu.def
FINAL_GDS ?= $(BUILD)/final/hiu.gds
FINAL_SDC ?= constraints/hiu_func.sdc
SPEF_DIR ?= $(BUILD)/signoff/hiu/parasitics
MEASURE_DIR := $(BUILD)/measure
OPENROAD_RUN := openroad -no_init -exit
PYTHON_EXE ?= /opt/eda/bin/python3
CORNERS_ALL := SS TT FF

.PHONY: measure measure-clocks measure-cells measure-keepout measure-vias measure-selftest

measure: measure-clocks measure-cells measure-keepout measure-vias

measure-clocks:
	@mkdir -p $(MEASURE_DIR)
	@status=0; for corner in $(CORNERS_ALL); do \
	  echo "clock trees at $$corner"; \
	  CORNER=$$corner DEF=$(FINAL_DEF) SDC=$(FINAL_SDC) SPEF=$(SPEF_DIR)/$$corner.spef \
	    $(OPENROAD_RUN) scripts/clock_tree.tcl > $(MEASURE_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FIGURE|PASS|FAIL|note)" $(MEASURE_DIR)/clocks_$$corner.log; \
	  grep -q "^PASS: clk_mem" $(MEASURE_DIR)/clocks_$$corner.log || status=1; \
	done; exit $$status

measure-cells:
	@mkdir -p $(MEASURE_DIR)
	@DEF=$(FINAL_DEF) $(OPENROAD_RUN) scripts/cell_shares.tcl > $(MEASURE_DIR)/cells.log 2>&1; status=$$?; \
	grep -E "^(standard|FIGURE|PASS|FAIL)" $(MEASURE_DIR)/cells.log; exit $$status

measure-keepout:
	@$(PYTHON_EXE) scripts/check_keepout.py $(FINAL_DEF) $(FINAL_GDS)

# Via enclosure on two opposite sides over the whole die, at line ends too
measure-vias:
	@mkdir -p $(MEASURE_DIR)
	@$(PYTHON_EXE) scripts/check_via_enclosure.py $(FINAL_GDS) > $(MEASURE_DIR)/vias.log 2>&1; status=$$?; \
	grep -E "^(V[0-9]|  V[0-9]|  \.\.\.|FIGURE|PASS|FAIL)" $(MEASURE_DIR)/vias.log; \
	grep -q "^PASS: every cut" $(MEASURE_DIR)/vias.log || status=1; exit $$status

# Show that each measurement fails on a bad input
measure-selftest:
	@mkdir -p $(MEASURE_DIR)/selftest
	@echo "clock tree check on a skewed tree (must fail)"
	@! CLOCKS=clk_core CORNER=FF DEF=tests/cases/clock_skewed.def SDC=tests/cases/clock_skewed.sdc SPEF=none \
	  $(OPENROAD_RUN) scripts/clock_tree.tcl > $(MEASURE_DIR)/selftest/clocks.log 2>&1
	@grep -q "^FAIL: clk_core at FF, skew" $(MEASURE_DIR)/selftest/clocks.log
	@echo "cell shares on a hold-heavy layout (must fail)"
	@! DEF=tests/cases/hold_heavy.def $(OPENROAD_RUN) scripts/cell_shares.tcl > $(MEASURE_DIR)/selftest/cells.log 2>&1
	@grep -q "^FAIL: hold buffers" $(MEASURE_DIR)/selftest/cells.log
	@grep -q "^FAIL: SLVT" $(MEASURE_DIR)/selftest/cells.log
	@echo "keep-out check on metal in the corner (must fail)"
	@$(PYTHON_EXE) tests/cases/keepout_case.py $(MEASURE_DIR)/selftest
	@! $(PYTHON_EXE) scripts/check_keepout.py $(MEASURE_DIR)/selftest/keepout_case.def \
	  $(MEASURE_DIR)/selftest/keepout_case.gds > $(MEASURE_DIR)/selftest/keepout.log 2>&1
	@grep -q "^FAIL: 4 cells or shapes" $(MEASURE_DIR)/selftest/keepout.log
	@echo "via enclosure check on two V5 cuts at M5 line ends (must fail)"
	@$(PYTHON_EXE) tests/cases/via_enclosure_case.py $(MEASURE_DIR)/selftest
	@! $(PYTHON_EXE) scripts/check_via_enclosure.py $(MEASURE_DIR)/selftest/via_enclosure_case.gds \
	  > $(MEASURE_DIR)/selftest/vias.log 2>&1
	@grep -q "^V5.M5.EN.1: 5 cuts, 2 not enclosed" $(MEASURE_DIR)/selftest/vias.log
	@grep -q "^  V5.M5.EN.1 at (5.012, 5.144) um, cut 24 x 288 nm" $(MEASURE_DIR)/selftest/vias.log
	@grep -q "^  V5.M5.EN.1 at (8.012, 6.016) um, cut 24 x 24 nm, .* top 10 nm" $(MEASURE_DIR)/selftest/vias.log
	@grep -q "^FAIL: 2 cuts not enclosed" $(MEASURE_DIR)/selftest/vias.log
	@echo "measurement self-test: 4 passed, 0 failed"
