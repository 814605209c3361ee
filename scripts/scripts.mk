# Own checks of the placed design

FLOORPLAN_CHECK = FLOW_CONFIG=flow/config.mk START_UTILIZATION=$(START_UTILIZATION) FIXED_DIE_SIZE='$(FIXED_DIE_SIZE)' FLOORPLAN_LOG=$(ORFS_LOGS)/2_1_floorplan.log \
                  openroad -exit -no_init scripts/check_floorplan.tcl
FLOORPLAN_BAD_DEF := $(BUILD)/flow/floorplan_rotated_macro.def

.PHONY: check-floorplan check-floorplan-bad

# Hold the placed design and the flow settings to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) $(FLOORPLAN_CHECK) | grep -E "^(Reading|[A-Z][a-z]+( [a-z]+)*$$|ok|FAIL|ERROR|CHECK)"; exit $${PIPESTATUS[0]}

# Expect the check to refuse a layout with a register file turned to R180
check-floorplan-bad: $(PLACED_DEF)
	sed -f tests/cases/floorplan_rotated_macro.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DEF)
	@! cmp -s $(PLACED_DEF) $(FLOORPLAN_BAD_DEF) || { echo "The bad case changed nothing in $(PLACED_DEF)"; exit 1; }
	@DEF_FILE=$(FLOORPLAN_BAD_DEF) $(FLOORPLAN_CHECK) > $(FLOORPLAN_BAD_DEF).log 2>&1; status=$$?; \
	  grep -E "^(FAIL|ERROR|CHECK)" $(FLOORPLAN_BAD_DEF).log; \
	  if [ $$status -eq 1 ] && grep -q "u_header_queue.u_ram.u_macro has orientation R180" $(FLOORPLAN_BAD_DEF).log; then \
	    echo "check-floorplan-bad: the check failed as expected"; \
	  else \
	    echo "check-floorplan-bad: the check did not refuse the rotated macro (exit $$status)"; exit 1; \
	  fi
