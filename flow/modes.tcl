# Functional and scan shift modes

# Read both modes against the built tree
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again once the tree
# stands. Each mode gets a slow and a fast scene, and repair then works on all four at once.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode func
