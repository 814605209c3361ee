# Layout settings for hiu
# START_UTILIZATION, PLACE_DENSITY and MACRO_CHANNEL come from flow/flow.mk, whose defaults are the base grade's.

export DESIGN_NAME = hiu
export PLATFORM = asap7
export SDC_FILE = $(HIU_ROOT)/constraints/hiu_func.sdc
export FLOW_SCRIPTS = $(HIU_ROOT)/flow

# Libraries
# LVT is the base threshold and SLVT is left to timing repair. RVT is read only for the wrappers' clock cells and the
# ports' driver, and DONT_USE_CELLS bars it from repair.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/io_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Keep each edge's pin order from another layout of the block
ifneq ($(PIN_ORDER_DEF),)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pin_order.tcl
endif

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(HIU_ROOT)/flow/backend.mk
