# Layout flow from global placement to GDS

-include tools/pnr_options.mk

BE_VARIANT ?= base
BE_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(BE_VARIANT)
BE_LOGS := $(ORFS_WORK)/logs/asap7/hiu/$(BE_VARIANT)
ECO_VARIANT := $(BE_VARIANT)_eco
ECO_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(ECO_VARIANT)
ECO_LOGS := $(ORFS_WORK)/logs/asap7/hiu/$(ECO_VARIANT)
# Repair hold to 8 ps, because sign-off times each corner alone, with port budgets against that corner's own mean
# clock arrival, and read up to 4 ps more hold on the input port paths than the two-corner session here.
ECO_HOLD_MARGIN ?= 8
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# Free the HB delay cells for hold repair
# The platform bars every *xp* cell by one pattern, so the other xp cells are listed by name instead.
XP_CELLS := $(shell awk '$$1 == "MACRO" && $$2 ~ /xp/ && $$2 !~ /^HB/ {print $$2}' $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_[LR]_1x_220121a.lef $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef 2>/dev/null)
BE_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(XP_CELLS)

BE_ORFS = $(ORFS) FLOW_VARIANT=$(BE_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)'
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)'
BE_FLOW_FILES := flow/config.mk flow/backend.mk $(FUNC_SDC) $(SHIFT_SDC)

# Final layout, as sign-off and the measurements read it
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/hiu.def
FINAL_GDS := $(FINAL_DIR)/hiu.gds
FINAL_NETLIST := $(FINAL_DIR)/hiu.v
FINAL_SYNTH := $(FINAL_DIR)/hiu_synth.v
SIGNOFF_CONFIG ?= signoff/hiu.toml
SIGNOFF_OUT := $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SPEF_DIR := $(SIGNOFF_OUT)/parasitics
VIEWS_DIR := $(BUILD)/views

.PHONY: cts grt route layout eco publish views signoff signoff-run signoff-timing final-netlist-checks layout-image \
        backend-check-logs

# Place the design from global placement to the repaired clock tree
cts: $(BE_RESULTS)/4_cts.odb

$(BE_RESULTS)/4_cts.odb: $(BE_RESULTS)/3_3_place_gp.odb flow/port_buffers.tcl flow/cts.tcl flow/post_cts.tcl flow/modes.tcl flow/wire_rc.tcl $(BE_FLOW_FILES)
	@echo "Clock tree: resize, detailed placement, tree and repair in $(BE_VARIANT)"
	rm -f $(BE_RESULTS)/3_4_* $(BE_RESULTS)/3_5_* $(BE_RESULTS)/3_place.* $(BE_RESULTS)/4_* $(BE_RESULTS)/[56]_*
	$(BE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(MAKE) --no-print-directory backend-check-logs

# Route, repair after global route and fill the rows
route: $(BE_RESULTS)/5_route.odb

$(BE_RESULTS)/5_route.odb: $(BE_RESULTS)/4_cts.odb flow/pre_grt.tcl flow/post_grt.tcl
	@echo "Routing in $(BE_VARIANT)"
	rm -f $(BE_RESULTS)/[56]_*
	$(BE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Global route alone, to judge a placement by its congestion and timing before detailed routing
grt: $(BE_RESULTS)/4_cts.odb
	@echo "Global route in $(BE_VARIANT)"
	rm -f $(BE_RESULTS)/[56]_* $(BE_RESULTS)/route.guide
	$(BE_ORFS) do-5_1_grt
	python3 scripts/congestion_map.py --def $(PLACED_DEF) --guides $(BE_RESULTS)/route.guide > $(FLOW_BUILD)/congestion_map.txt
	@grep -E "third" $(FLOW_BUILD)/congestion_map.txt

# Write the final database, DEF and GDS
layout: $(BE_RESULTS)/6_final.gds

$(BE_RESULTS)/6_final.gds: $(BE_RESULTS)/5_route.odb flow/pdn_via_ends.tcl
	@echo "Final database, DEF and GDS in $(BE_VARIANT)"
	$(BE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory backend-check-logs
	$(MAKE) --no-print-directory publish PUBLISH_FROM=$(BE_RESULTS)

# Repair what sign-off's parasitics show, route the change and write the layout again
# The ECO starts from the layout that sign-off judged (ECO_FROM), so that its parasitics match net for net, and a
# second round can start from the first one's result.
ECO_FROM ?= $(FINAL_DIR)

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: flow/eco.tcl flow/port_buffers.tcl flow/pdn_via_ends.tcl
	@test -s $(ECO_FROM)/hiu.odb || { echo "No final layout in $(ECO_FROM): run make layout first"; exit 1; }
	@test -s $(SPEF_DIR)/SS.spef || { echo "No sign-off parasitics in $(SPEF_DIR): run make signoff-timing first"; exit 1; }
	@echo "ECO of $(ECO_FROM) in $(ECO_VARIANT)"
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_9_* $(ECO_RESULTS)/6_*
	cp $(ECO_FROM)/hiu.odb $(ECO_RESULTS)/5_9_eco_in.odb
	cp $(ECO_FROM)/hiu.sdc $(ECO_RESULTS)/5_9_eco_in.sdc
	$(ECO_ORFS) ECO_SOURCE_ODB=5_9_eco_in.odb ECO_SOURCE_SDC=5_9_eco_in.sdc ECO_SPEF_DIR=$(abspath $(SPEF_DIR)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory publish PUBLISH_FROM=$(ECO_RESULTS)

# Copy a finished layout to where sign-off and the measurements read it
publish:
	@test -s $(PUBLISH_FROM)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(PUBLISH_FROM)/6_final.def $(FINAL_DEF)
	cp $(PUBLISH_FROM)/6_final.gds $(FINAL_GDS)
	cp $(PUBLISH_FROM)/6_final.v $(FINAL_NETLIST)
	cp $(PUBLISH_FROM)/6_final.odb $(FINAL_DIR)/hiu.odb
	cp $(PUBLISH_FROM)/6_final.sdc $(FINAL_DIR)/hiu.sdc
	cp $(BE_RESULTS)/1_2_yosys.v $(FINAL_SYNTH)
	@echo "Final layout from $(PUBLISH_FROM) in $(FINAL_DIR)"

# Write the hand-off views, one session a corner
# VIEWS_FLOW_ARGS passes settings of a grade to the flow, such as its constraints.
views: flow/views.tcl
	@test -s $(FINAL_DIR)/hiu.odb || { echo "No final layout in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_DIR)/hiu_func_nodriver.sdc
	cp $(FINAL_GDS) $(VIEWS_DIR)/hiu.gds
	for corner in slow typ fast; do \
	  echo "Views at the $$corner corner"; \
	  $(ORFS) FLOW_VARIANT=$(BE_VARIANT) CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    VIEW_ODB=$(abspath $(FINAL_DIR)/hiu.odb) $(VIEWS_FLOW_ARGS) \
	    RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner run > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	@ls $(VIEWS_DIR)
	$(MAKE) --no-print-directory views-check

# Run the sign-off command on the final layout (SIGNOFF_ARGS=--record renews runs/signoff.csv)
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Time the final layout with sign-off's own extraction, for the ECO
signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)

# Rebuild every level's layout from the netlist, ECOs included, then sign off and check the levels
# A whole sign-off takes about 50 minutes, and its driver alone holds 16 GB with up to 6 GB more in the tools that
# it starts, so on a 47 GB machine two side by side were stopped by the kernel. The levels therefore run one at a
# time (about five and a half hours after an hour of layouts); SIGNOFF_LEVEL_JOBS=2 runs two at a time on a machine with
# 64 GB or more. A level's failure does not stop the others (-k), and the target fails if any of them failed.
SIGNOFF_LEVEL_JOBS ?= 1
SIGNOFF_LEVELS := signoff-level-hiu signoff-level-eco1 signoff-level-grade signoff-level-compact \
                  signoff-level-spare signoff-level-meco signoff-level-eco2

.PHONY: signoff-layouts $(SIGNOFF_LEVELS)
signoff:
	$(MAKE) --no-print-directory signoff-layouts
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_LEVELS); status=$$?; \
	echo "make signoff: sign-off runs and checks of 1.0.1, of the ECO of 1.1, of the 1.1 GHz grade, of the compact derivative, of the spare-cell base, of the metal-only ECO and of the repair level $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Layouts in their order of dependence: 1.1 starts from 1.0.1, the grade and the spare-cell base from 1.1, the
# metal-only ECO from the spare-cell base; the repair level is laid out from its RTL, with the base grade's pins,
# and its frozen check compares it with the metal-only ECO
signoff-layouts:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts route layout
	$(MAKE) --no-print-directory signoff-timing || echo "make signoff: timing before the ECO has misses, which the ECO repairs"
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory grade-layout
	$(MAKE) --no-print-directory compact-layout
	$(MAKE) --no-print-directory compact-signoff-timing || echo "make signoff: the derivative's timing before its ECO has misses, which the ECO repairs"
	$(MAKE) --no-print-directory compact-eco
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory meco-synth
	$(MAKE) --no-print-directory meco-layout
	$(MAKE) --no-print-directory eco2-layout

signoff-level-hiu:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory final-netlist-checks || status=1; \
	exit $$status

signoff-level-eco1:
	@status=0; \
	$(MAKE) --no-print-directory eco1-signoff ECO1_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

signoff-level-grade:
	@status=0; \
	$(MAKE) --no-print-directory grade-signoff GRADE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

signoff-level-compact:
	@status=0; \
	$(MAKE) --no-print-directory compact-signoff COMPACT_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory compact-kill-sets || status=1; \
	exit $$status

signoff-level-spare:
	@status=0; \
	$(MAKE) --no-print-directory spare-signoff SPARE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	$(MAKE) --no-print-directory spare-kill-sets || status=1; \
	exit $$status

signoff-level-meco:
	@status=0; \
	$(MAKE) --no-print-directory meco-signoff MECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory meco-checks || status=1; \
	$(MAKE) --no-print-directory meco-kill-sets || status=1; \
	exit $$status

signoff-level-eco2:
	@status=0; \
	$(MAKE) --no-print-directory eco2-signoff ECO2_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-kill-sets || status=1; \
	exit $$status

# Scan shift through all eight chains and the four-state reset check on the routed netlist after the ECO
final-netlist-checks:
	@test -s $(FINAL_NETLIST) || { echo "FAIL: no final netlist at $(FINAL_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory dft-checks SCAN_NETLIST=$(FINAL_NETLIST) XCHECK_NETLIST=$(FINAL_NETLIST)

# Draw the final layout
layout-image:
	@test -s $(FINAL_DEF) || { echo "No final DEF at $(FINAL_DEF)"; exit 1; }
	mkdir -p doc/img
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) $(PLATFORM_LEF_DIR) doc/img/hiu_layout.png

# Fail on constraints that match nothing and on errors in the back-end logs
backend-check-logs:
	@echo "Checking back-end logs of $(BE_VARIANT)"
	@! grep -H -E "STA-(0363|0364|0365|0366|0367|0471)|\[ERROR" $(BE_LOGS)/[3456]_*.log
