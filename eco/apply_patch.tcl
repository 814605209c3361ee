# Functional patch on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE_ODB) $::env(ECO_SOURCE_SDC)
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]

# Record the start
proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
               [lmap bterm [$net getBTerms] {list PORT [$bterm getName]}]]
}
proc signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}
set before {}
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set before [$net getName] [net_pins $net]
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# Find the cells that already drive nothing, so that the sweep leaves them
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    expr {$outputs > 0}
}
set idle_at_start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [drives_nothing $inst]} {
        dict set idle_at_start [$inst getName] 1
    }
}
puts "ECO: [dict size $idle_at_start] cells drove nothing at the start"

remove_fillers
global_route -start_incremental

# Resolve a reference of the patch to a net of the layout
proc patch_net {target} {
    global block
    lassign $target kind first second
    switch $kind {
        PIN {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                utl::error FLW 201 "Patch names cell $first, which the layout lacks."
            }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_from_${first}_$second"]
                $iterm connect $net
            }
            return $net
        }
        PORT {
            return [[$block findBTerm $first] getNet]
        }
        NET {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
            return $net
        }
    }
    utl::error FLW 202 "Patch reference $target is not understood."
}

# Add the new cells
set added {}
set added_names {}
foreach cell $eco_cells {
    lassign $cell name master_name source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 203 "No master $master_name for $name."
    }
    lappend added [odb::dbInst_create $block $master $name]
    dict set added_names $name 1
}
puts "ECO: [llength $added] cells created"

# Connect them, leaving the new registers' clocks for after placement
set clock_choices {}
foreach connection $eco_connections {
    lassign $connection name pin target
    set iterm [[$block findInst $name] findITerm $pin]
    if {[lindex $target 0] eq "CLOCK"} {
        dict set clock_choices $name [lindex $target 1]
        continue
    }
    $iterm connect [patch_net $target]
}

# Reconnect the changed endpoints
foreach endpoint $eco_endpoints {
    lassign $endpoint point target
    set net [patch_net $target]
    lassign $point kind first second
    if {$kind eq "PIN"} {
        set iterm [[$block findInst $first] findITerm $second]
        $iterm disconnect
        $iterm connect $net
        puts "ECO: $first/$second now on [$net getName]"
        continue
    }
    set bterm [$block findBTerm $first]
    set port_net [$bterm getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    set buffer [$driver getInst]
    if {[string match "BUF*" [[$buffer getMaster] getName]] && [dict exists $start_cells [$buffer getName]]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        puts "ECO: port $first now buffered from [$net getName]"
    } else {
        $bterm disconnect
        $bterm connect $net
        puts "ECO: port $first now on [$net getName]"
    }
}

# Remove the registers that the patched design no longer has
set removed {}
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    lappend removed $name
    odb::dbInst_destroy $inst
}

# Sweep the logic that now drives nothing
set swept 1
while {$swept > 0} {
    set swept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] ne "CORE" || [dict exists $idle_at_start $name]} continue
        if {[drives_nothing $inst]} {
            lappend removed $name
            odb::dbInst_destroy $inst
            incr swept
        }
    }
}
foreach net [$block getNets] {
    if {[signal_net $net] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed] cells removed"
set report [open $::env(REPORTS_DIR)/eco_removed_cells.txt w]
puts $report [join [lsort $removed] "\n"]
close $report

# Place each new cell at the mean of its placed neighbours, its loads first, a few rounds for chains of new cells
# Nets of more than 12 pins are left out of the mean, because their spread pulls every cell to the middle.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc placed_neighbours {inst outputs {most_pins 12}} {
    global placed added_names
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![signal_net $net] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $most_pins} continue
        set is_output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
        if {$is_output != $outputs} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $placed $name] || (![dict exists $added_names $name] && [$neighbour getPlacementStatus] ne "NONE")} {
                lappend points [pin_center $other]
            }
        }
    }
    return $points
}
set placed {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set points [placed_neighbours $inst 1]
        if {[llength $points] == 0} {
            set points [placed_neighbours $inst 0]
        }
        if {[llength $points] == 0 && $round > 2} {
            set points [concat [placed_neighbours $inst 1 100000] [placed_neighbours $inst 0 100000]]
        }
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        utl::error FLW 204 "New cell [$inst getName] has no placed neighbour."
    }
}

# Legalize the new cells alone
proc legalize_new_cells {} {
    global block start_cells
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
}
legalize_new_cells

# Hang each new register on the clock leaf of the nearest register of its clock
foreach name [dict keys $clock_choices] {
    set inst [$block findInst $name]
    lassign [pin_center [$inst findITerm CLK]] x y
    set best ""
    foreach candidate [dict get $clock_choices $name] {
        set other [$block findInst $candidate]
        lassign [pin_center [$other findITerm CLK]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    puts "ECO: $name clocked from [$net getName], beside [$best getName] ([expr {$best_distance / 1000.0}] um)"
}

# Buffer and size the new logic, which synthesis left unbuffered, and repair setup on its paths
# The start cells are held as they are, since the start's placement is frozen. The new registers' clocks are
# connected by now, so their paths are timed.
source $::env(FLOW_SCRIPTS)/modes.tcl
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_remap -skip_last_gasp
foreach inst $held {
    $inst setDoNotTouch 0
}
legalize_new_cells
report_worst_slack -max
report_worst_slack -min

# Strip the wires of nets whose pins changed
set touched {}
foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
}
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets to route"
set report [open $::env(REPORTS_DIR)/eco_touched_nets.txt w]
puts $report [join [lsort $touched] "\n"]
close $report

# Route the change
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
