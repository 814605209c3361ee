# Timing repair of the patched layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE_ODB) $::env(ECO_SOURCE_SDC)
source $::env(FLOW_SCRIPTS)/modes.tcl
set block [ord::get_db_block]

# Read sign-off's parasitics of the patched layout
set spef [file join $::env(ECO_SPEF_DIR) SS.spef]
if {![file exists $spef]} {
    utl::error FLW 210 "Parasitics $spef are missing."
}
read_spef $spef
report_parasitic_annotation

proc report_scenes {} {
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -path_delay max -scene $scene -format end -group_path_count 5
        report_checks -path_delay min -scene $scene -format end -group_path_count 5
    }
    report_worst_slack -max
    report_worst_slack -min
}
report_scenes

# Record the start
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getMaster]
}

# Repair setup by sizing and buffers and hold by delay cells
# Cell moves, rebuilt cones and the last gasp, which changes the clock tree, are barred, since the start's placement
# and clock tree are frozen.
remove_fillers
global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
set frozen_moves {-skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_last_gasp}
repair_timing -setup -setup_margin 0 {*}$frozen_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$frozen_moves

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Strip the wires of nets whose pins or cells changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $start_cells [$inst getName]] && [dict get $start_cells [$inst getName]] ne [$inst getMaster]} {
            set changed 1
        }
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [$inst getMaster]} {
        incr resized
    }
}
puts "ECO repair: $added cells added, $resized resized, [llength $touched] nets to route"

# Route the repair
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_scenes

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
