# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE_ODB) $::env(ECO_SOURCE_SDC)
source $::env(FLOW_SCRIPTS)/modes.tcl

# Read the sign-off parasitics into every scene
# The kit has one set of RC rules, so sign-off's SS, TT and FF extractions are the same file and one serves all four
# scenes.
set spef [file join $::env(ECO_SPEF_DIR) SS.spef]
if {![file exists $spef]} {
    utl::error FLW 120 "Sign-off parasitics $spef are missing."
}
read_spef $spef
report_parasitic_annotation

# Report the misses before repair
proc report_scenes {} {
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -path_delay max -scene $scene -format end -group_path_count 3
        report_checks -path_delay min -scene $scene -format end -group_path_count 3
    }
    report_worst_slack -max
    report_worst_slack -min
}
report_scenes

# Record the pins of every signal net
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
}
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getMaster]
}

# Repair on the extracted parasitics
remove_fillers
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
unset_dont_use $::env(HOLD_CELLS)
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)

# Mend slew and capacitance, which new hold cells can break
repair_design

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name] &&
        [dict get $old_cells $name] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Strip the wires of nets whose pins changed, so that the router draws them again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [$inst getMaster]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        incr added
    }
}
puts "ECO: $added cells added, $touched nets to route again"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on estimated parasitics of the new wires
estimate_parasitics -global_routing
report_scenes

# Write the patched database as the fill stage of this variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
