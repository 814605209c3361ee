# Layout settings after global placement

# Corners
# Repair reads the slow and the fast corner at once, and the register file's typical view stands in at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# Constraints kept for the hooks, because the flow clears SDC_FILE after the floorplan
export FLOW_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(HIU_ROOT)/constraints/hiu_shift.sdc

# Placement repair
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CLOCK_LAYERS = M5-M6
export CLOCK_BALANCE_PS = 300

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl

# Detailed route and fill cells
export DETAILED_ROUTE_END_ITERATION = 64

# Final database: remove supply cuts that their lower strap does not enclose on two opposite sides
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pdn_via_ends.tcl

