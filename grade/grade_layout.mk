# Release 1.2: the 1.1 GHz grade as a timing ECO on the routed layout of release 1.1

GRADE_START := $(GRADE_DIR)/start
GRADE_FINAL := $(GRADE_DIR)/final
GRADE_SIGNOFF := $(BUILD)/signoff/hiu_1100mhz
GRADE_FUNC_SDC := constraints/hiu_1100mhz_func.sdc
GRADE_VARIANT := grade_swap
GRADE_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(GRADE_VARIANT)
GRADE_MODES := func shift
GRADE_CORNERS := SS TT FF

# Threshold swaps
# Each failing path gets swaps until their expected gain, a fifth of each swapped cell's delay, covers its miss and
# a 10 ps margin. The margin covers the few ps by which sign-off's timer and the layout's may differ.
GRADE_SETUP_MARGIN_PS := 10
GRADE_SWAP_SPEEDUP := 0.2
GRADE_SWAP_ROUNDS := 20

.PHONY: grade-start grade-budget grade-timing grade-swap grade-hold grade-publish grade-layout grade-signoff grade-checks \
        grade-views grade-all grade-image

# Keep the signed-off layout of 1.1 and the parasitics that its sign-off extracted
grade-start:
	@test -s $(ECO1_FINAL)/hiu.odb || { echo "FAIL: no layout of 1.1 in $(ECO1_FINAL)"; exit 1; }
	@test -s $(ECO1_SIGNOFF)/parasitics/SS.spef || { echo "FAIL: no sign-off parasitics of 1.1 in $(ECO1_SIGNOFF)"; exit 1; }
	mkdir -p $(GRADE_START)
	cp $(ECO1_FINAL)/hiu.odb $(ECO1_FINAL)/hiu.def $(ECO1_FINAL)/hiu.v $(ECO1_FINAL)/hiu.sdc $(GRADE_START)/
	cp $(addprefix $(ECO1_SIGNOFF)/parasitics/,$(addsuffix .spef,$(GRADE_CORNERS))) $(GRADE_START)/

# Sort the failing setup endpoints of the 1.1 layout at the grade's period by cause
grade-budget:
	@test -s $(GRADE_START)/hiu.odb || { echo "FAIL: no start layout: run make grade-start"; exit 1; }
	CORNER=SS PATH_LIMIT=100000 LAYOUT=$(GRADE_START)/hiu.odb SDC=$(GRADE_FUNC_SDC) SPEF=$(GRADE_START)/SS.spef \
	  OUT=$(GRADE_DIR)/budget_paths.rpt $(PNR_RUN) grade/failing_paths.tcl > $(GRADE_DIR)/budget.log 2>&1 \
	  || { tail -20 $(GRADE_DIR)/budget.log; exit 1; }
	python3 grade/classify_paths.py $(GRADE_DIR)/budget_paths.rpt 20 | tee $(GRADE_DIR)/budget.txt
	$(MAKE) --no-print-directory grade-timing GRADE_TIMED=$(GRADE_START)/hiu.odb GRADE_TIMING_TAG=start || true
	@test "$$(cat $(GRADE_DIR)/timing_start_*.log | grep -c '^FIGURE')" = 12 || \
	  { echo "FAIL: the start was not timed at every corner in both modes"; exit 1; }

# Time setup and hold at every corner in both modes (GRADE_TIMED, logs tagged GRADE_TIMING_TAG)
# The swaps change no wire, so the parasitics of the start serve the final layout too.
GRADE_TIMED ?= $(GRADE_FINAL)/hiu.odb
GRADE_TIMING_TAG ?= final
grade-timing:
	@test -s $(GRADE_TIMED) || { echo "FAIL: no layout $(GRADE_TIMED)"; exit 1; }
	rm -f $(GRADE_DIR)/timing_$(GRADE_TIMING_TAG)_*.log
	@status=0; for corner in $(GRADE_CORNERS); do for mode in $(GRADE_MODES); do \
	  sdc=$(GRADE_FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  log=$(GRADE_DIR)/timing_$(GRADE_TIMING_TAG)_$${mode}_$$corner.log; \
	  CORNER=$$corner MODE=$$mode LAYOUT=$(GRADE_TIMED) SDC=$$sdc SPEF=$(GRADE_START)/$$corner.spef \
	    $(PNR_RUN) grade/check_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FIGURE|PASS|FAIL)" $$log || status=1; \
	done; done; exit $$status

# Swap thresholds on the failing paths; no cell moves and no wire changes
grade-swap:
	@test -s $(GRADE_START)/hiu.odb || { echo "FAIL: no start layout: run make grade-start"; exit 1; }
	mkdir -p $(GRADE_RESULTS)
	rm -f $(GRADE_RESULTS)/*
	SETUP_MARGIN_PS=$(GRADE_SETUP_MARGIN_PS) SWAP_SPEEDUP=$(GRADE_SWAP_SPEEDUP) SWAP_ROUNDS=$(GRADE_SWAP_ROUNDS) \
	  CORNER=SS LAYOUT=$(GRADE_START)/hiu.odb SDC=$(GRADE_FUNC_SDC) SPEF=$(GRADE_START)/SS.spef \
	  SWAP_LIST=$(GRADE_DIR)/swaps.txt OUT_ODB=$(GRADE_RESULTS)/6_1_fill.odb OUT_SDC=$(GRADE_RESULTS)/6_1_fill.sdc \
	  $(PNR_RUN) grade/vt_swap.tcl > $(GRADE_DIR)/swap.log 2>&1 || { tail -20 $(GRADE_DIR)/swap.log; exit 1; }
	grep -E "^(round|FIGURE|PASS|FAIL)" $(GRADE_DIR)/swap.log
	cp $(GRADE_RESULTS)/6_1_fill.sdc $(GRADE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(GRADE_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)' do-6_report do-gds
	$(MAKE) --no-print-directory grade-publish

# Time setup and hold again at every corner in both modes, since a swap also shortens hold paths
grade-hold:
	$(MAKE) --no-print-directory grade-timing

# Copy the grade's layout to where its sign-off reads it
grade-publish:
	$(MAKE) --no-print-directory eco1-publish ECO1_FROM=$(GRADE_RESULTS) ECO1_FINAL=$(GRADE_FINAL)

# Every stage of the grade from the layout of 1.1
grade-layout:
	$(MAKE) --no-print-directory grade-start
	$(MAKE) --no-print-directory grade-budget
	$(MAKE) --no-print-directory grade-swap
	$(MAKE) --no-print-directory grade-hold

grade-signoff: $(GRADE_STAMP)
	signoff run signoff/hiu_1100mhz.toml --out $(GRADE_SIGNOFF) $(GRADE_SIGNOFF_ARGS)

# Own measurements and netlist checks on the grade's final layout
grade-checks:
	@status=0; \
	$(MAKE) --no-print-directory measure FINAL_DEF=$(GRADE_FINAL)/hiu.def FINAL_GDS=$(GRADE_FINAL)/hiu.gds \
	  FINAL_SDC=$(GRADE_FUNC_SDC) SPEF_DIR=$(GRADE_SIGNOFF)/parasitics MEASURE_DIR=$(BUILD)/measure-grade || status=1; \
	$(MAKE) --no-print-directory dft-checks SCAN_NETLIST=$(GRADE_FINAL)/hiu.v XCHECK_NETLIST=$(GRADE_FINAL)/hiu.v \
	  XCHECK_RTL="$(ECO1_XCHECK_RTL)" DFT_BUILD=$(BUILD)/dft-grade || status=1; \
	echo "make grade-checks: measurements and final-netlist checks of the grade $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Hand-off views of the grade, with the grade's constraints
grade-views:
	$(MAKE) --no-print-directory views FINAL_DIR=$(GRADE_FINAL) FINAL_DEF=$(GRADE_FINAL)/hiu.def \
	  FINAL_GDS=$(GRADE_FINAL)/hiu.gds VIEWS_DIR=$(BUILD)/views-grade FUNC_SDC=$(GRADE_FUNC_SDC) \
	  VIEWS_FLOW_ARGS="SDC_FILE=$(abspath $(GRADE_FUNC_SDC))"

# The grade from the signed-off layout of 1.1 to its own sign-off, as make signoff runs it
grade-all:
	@status=0; \
	$(MAKE) --no-print-directory grade-layout || status=1; \
	$(MAKE) --no-print-directory grade-signoff GRADE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	echo "make grade-all: grade layout, sign-off and checks $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Picture of the grade's layout, with the swapped cells marked
grade-image:
	@test -s $(GRADE_FINAL)/hiu.def || { echo "No grade layout at $(GRADE_FINAL)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(GRADE_FINAL)/hiu.def $(PLATFORM_LEF_DIR) doc/img/hiu_1100mhz_layout.png @$(GRADE_DIR)/swaps.txt
