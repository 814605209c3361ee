# Hand-off views, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

# Read the constraints without the input drivers
# The top level drives the ports itself, and a driving cell here would be counted into every arc of the model.
set ::clock_tree_built 1
set_mode func
read_sdc $views/hiu_func_nodriver.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/hiu_$corner.spef
read_spef $views/hiu_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name hiu_$corner -cell_name hiu $views/hiu_$corner.lib
puts "Views: wrote $views/hiu_$corner.lib"

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hiu.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/hiu.v
    read_sdc $::env(FLOW_SDC_FILE)
    write_sdc -no_timestamp $views/hiu_func.sdc
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/hiu_shift.sdc
    puts "Views: wrote the LEF abstract, netlist and SDC per mode in $views"
}
