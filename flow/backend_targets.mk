# Layout flow from global placement to GDS

-include tools/pnr_options.mk

BE_VARIANT ?= base
BE_RESULTS := $(ORFS_WORK)/results/asap7/hiu/$(BE_VARIANT)
BE_LOGS := $(ORFS_WORK)/logs/asap7/hiu/$(BE_VARIANT)
BE_REPORTS := $(ORFS_WORK)/reports/asap7/hiu/$(BE_VARIANT)
FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(BUILD)/views
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# Free the HB delay cells for hold repair
# The platform bars every *xp* cell by one pattern, so the other xp cells are listed by name instead.
XP_CELLS := $(shell awk '$$1 == "MACRO" && $$2 ~ /xp/ && $$2 !~ /^HB/ {print $$2}' $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_[LR]_1x_220121a.lef $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef 2>/dev/null)
BE_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(XP_CELLS)

BE_ORFS = $(ORFS) FLOW_VARIANT=$(BE_VARIANT) DONT_USE_CELLS='$(BE_DONT_USE)'
BE_FLOW_FILES := flow/config.mk flow/backend.mk $(FUNC_SDC) $(SHIFT_SDC)

# Final layout files
FINAL_ODB := $(FINAL_DIR)/hiu.odb
FINAL_DEF := $(FINAL_DIR)/hiu.def
FINAL_GDS := $(FINAL_DIR)/hiu.gds
FINAL_NETLIST := $(FINAL_DIR)/hiu.v

.PHONY: cts route final gds eco views layout-image backend-check-logs

cts: $(BE_RESULTS)/4_cts.odb

$(BE_RESULTS)/4_cts.odb: $(BE_RESULTS)/3_3_place_gp.odb flow/cts.tcl flow/post_cts.tcl flow/modes.tcl flow/wire_rc.tcl $(BE_FLOW_FILES)
	@echo "Clock tree: resize, detailed placement, tree and repair in $(BE_VARIANT)"
	rm -f $(BE_RESULTS)/3_4_* $(BE_RESULTS)/3_5_* $(BE_RESULTS)/3_place.* $(BE_RESULTS)/4_* $(BE_RESULTS)/[56]_*
	$(BE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(MAKE) --no-print-directory backend-check-logs

route: $(BE_RESULTS)/5_route.odb

$(BE_RESULTS)/5_route.odb: $(BE_RESULTS)/4_cts.odb flow/pre_grt.tcl flow/post_grt.tcl $(BE_FLOW_FILES)
	@echo "Routing in $(BE_VARIANT)"
	rm -f $(BE_RESULTS)/[56]_*
	$(BE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(BE_RESULTS)/6_final.gds

$(BE_RESULTS)/6_final.gds: $(BE_RESULTS)/5_route.odb
	@echo "Final database, DEF and GDS in $(BE_VARIANT)"
	$(BE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory backend-check-logs

# Fail on constraints that match nothing and on unplaced or unrouted leftovers
backend-check-logs:
	@echo "Checking back-end logs of $(BE_VARIANT)"
	@! grep -H -E "STA-(0363|0364|0365|0366|0367|0471)|\[ERROR" $(BE_LOGS)/[3456]_*.log
