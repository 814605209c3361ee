# Testbench builds and runs

include tools/sim.mk

TB_DIR := $(BUILD)/tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 1.0
TB_JOBS ?= 4
TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_MACRO_MODEL := models/fakeregfile_128x64.sv
TB_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELLS := $(addprefix -v $(TB_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
TB_BINARY := $(TB_DIR)/obj/Vhiu_tb
TB_SEED ?= 1
TB_LIST := $(TB_DIR)/files.f

.PHONY: bench bench-one bench-build bench-sim bench-sim-one

bench-build: $(TB_BINARY)

$(TB_BINARY): design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh) $(TB_MACRO_MODEL)
	mkdir -p $(TB_DIR)
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Itb --top-module hiu_tb -Mdir $(TB_DIR)/obj $(TB_RTL) $(TB_MACRO_MODEL) $(TB_FILES) $(TB_CELLS) \
	  > $(TB_DIR)/build.log 2>&1 || (tail -40 $(TB_DIR)/build.log; exit 1)

# Every run of design.json, as the sign-off bench check runs them
# The simulator's own closing lines start with "- " and are skipped before the last line is read.
bench: $(TB_BINARY)
	mkdir -p $(TB_DIR)/logs
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(TB_DIR)/runs.txt
	start=$$(date +%s.%N); \
	xargs -a $(TB_DIR)/runs.txt -d '\n' -P $(TB_JOBS) -I{} sh -c \
	  'name=$$(echo "{}" | tr -d "+" | tr " " ","); \
	   t0=$$(date +%s.%N); \
	   $(TB_BINARY) {} +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/logs/$$name.log 2>&1; \
	   t1=$$(date +%s.%N); \
	   if [ "$$(grep -v "^- " $(TB_DIR)/logs/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	      ! grep -q -e "BENCH FAIL" -e "^%Error" -e "Assertion failed" $(TB_DIR)/logs/$$name.log; \
	   then verdict=PASS; else verdict=FAIL; fi; \
	   printf "%-28s %s %6.1f s\n" "$$name" "$$verdict" "$$(echo "$$t1 - $$t0" | bc)"' | tee $(TB_DIR)/verdicts.txt; \
	echo "total wall time $$(echo "$$(date +%s.%N) - $$start" | bc) s"
	grep -h "^FIGURE" $(TB_DIR)/logs/*.log || true
	! grep -q " FAIL " $(TB_DIR)/verdicts.txt

# One run by name, for example make bench-one TEST=workload
bench-one: $(TB_BINARY)
	mkdir -p $(TB_DIR)/logs
	$(TB_BINARY) +test=$(TEST) $(PLUSARGS) +period_ns=$(TB_PERIOD_NS) 2>&1 | tee $(TB_DIR)/logs/test=$(TEST).log
	test "$$(grep -v "^- " $(TB_DIR)/logs/test=$(TEST).log | tail -n 1)" = "BENCH PASS"

# The same runs through the project's simulator, for example make bench-sim-one TEST=ranges
$(TB_LIST): design.json
	mkdir -p $(TB_DIR)
	{ echo "+incdir+tb"; for file in $(TB_RTL) $(TB_MACRO_MODEL) $(TB_FILES); do echo $$file; done; \
	  for cell in $(filter-out -v,$(TB_CELLS)); do echo "-v $$cell"; done; } > $@

bench-sim-one: $(TB_LIST)
	mkdir -p $(TB_DIR)/sim
	$(call BENCH_SIM,$(TB_LIST),+test=$(TEST) $(PLUSARGS) +period_ns=$(TB_PERIOD_NS)) 2>&1 | tee $(TB_DIR)/sim/test=$(TEST).log
	test "$$(tail -n 1 $(TB_DIR)/sim/test=$(TEST).log)" = "BENCH PASS"

bench-sim: $(TB_LIST)
	mkdir -p $(TB_DIR)/sim
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d "+" | tr " " ","); \
	  $(call BENCH_SIM,$(TB_LIST),$$run +period_ns=$(TB_PERIOD_NS)) > $(TB_DIR)/sim/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(TB_DIR)/sim/$$name.log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-28s %s\n" "$$name" "$$verdict"; \
	done | tee $(TB_DIR)/sim/verdicts.txt
	! grep -q " FAIL" $(TB_DIR)/sim/verdicts.txt
