# Spare cells in the routed layout of release 1.1

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_SOURCE_ODB) $::env(SPARE_SOURCE_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set flop_master SDFHx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R

# Cluster contents, standard VT
# The kit has no two-input multiplexer, so AO22x1 with an inverter on the select serves as one.
set cluster_contents {
    NAND2xp5_ASAP7_75t_R 1
    NOR2xp33_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 2
    OA22x2_ASAP7_75t_R 1
    XOR2xp5_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    HB1xp67_ASAP7_75t_R 1
    HB2xp67_ASAP7_75t_R 1
}

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Create a spare cell at a target point, to be legalized later
set spares {}
proc add_spare {name master_name x y} {
    global db block spares
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 301 "No master $master_name."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    return $inst
}

# Tie every input of a group of spares to the group's own tie cell
proc tie_group {tie insts} {
    global block
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L] connect $net
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect $net
        }
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the leaf nets of a clock and their flop sinks
proc clock_leaves {clock_name} {
    global block
    set leaves {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        set full [get_full_name $pin]
        set slash [string last "/" $full]
        set inst [$block findInst [string range $full 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || ![string match "SDF*" [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm [string range $full [expr {$slash + 1}] end]] getNet]
        dict lappend leaves [$net getName] $inst
    }
    return $leaves
}

# Place a spare flop beside the sink nearest the middle of each clk_core and clk_mem leaf
set flop_count 0
set leaf_report {}
foreach clock_name {clk_core clk_mem} {
    set leaves [clock_leaves $clock_name]
    foreach leaf [lsort [dict keys $leaves]] {
        set sinks [dict get $leaves $leaf]
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            lassign [inst_center $sink] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set mid_x [expr {$sum_x / [llength $sinks]}]
        set mid_y [expr {$sum_y / [llength $sinks]}]
        set nearest ""
        foreach sink $sinks {
            lassign [inst_center $sink] x y
            set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $sink
                set nearest_distance $distance
            }
        }
        lassign [$nearest getLocation] x y
        set flop [add_spare "spare_ff_${clock_name}_$flop_count" $flop_master $x $y]
        set tie [add_spare "spare_ff_${clock_name}_${flop_count}_tie" $tie_master $x $y]
        tie_group $tie [list $flop]
        lappend leaf_report [list [$flop getName] $clock_name $leaf [$nearest getName] [llength $sinks]]
        incr flop_count
    }
    puts "Spares: $flop_count flops after $clock_name"
}

# Keep a point only where a row holds it, so that macros, their halos and the keep-out are skipped
proc in_rows {x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Add one gate cluster with its tie cell
set cluster_count 0
set cluster_report {}
proc add_cluster {x y why} {
    global cluster_contents cluster_count cluster_report
    set name "spare_cluster_$cluster_count"
    set members {}
    foreach {master_name count} $cluster_contents {
        for {set index 0} {$index < $count} {incr index} {
            set kind [lindex [split $master_name _] 0]
            lappend members [add_spare "${name}_${kind}_$index" $master_name $x $y]
        }
    }
    set tie [add_spare "${name}_tie" TIELOx1_ASAP7_75t_R $x $y]
    tie_group $tie $members
    lappend cluster_report [list $name $x $y $why]
    incr cluster_count
}

# Lay gate clusters on a square grid over the rows
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[in_rows $x $y]} {
            add_cluster $x $y grid
        }
    }
}
puts "Spares: $cluster_count grid clusters at a pitch of $::env(SPARE_PITCH_UM) um"

# Add a cluster at the middle of a group of flops
proc add_cluster_at_flops {flops why} {
    if {[llength $flops] == 0} {
        utl::error FLW 302 "No flops for the $why cluster."
    }
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [inst_center $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    add_cluster [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $why
}

# Find the flops within a few gates of a port group, forward from inputs and backward from outputs
proc port_flops {patterns} {
    global block start_cells
    set flops {}
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getSigType] ne "SIGNAL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list [$bterm getNet]]
        for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set is_output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
                    if {$is_output == $forward} continue
                    set master_name [[$inst getMaster] getName]
                    if {[string match "SDF*" $master_name]} {
                        if {[dict exists $start_cells [$inst getName]]} {
                            dict set flops [$inst getName] $inst
                        }
                        continue
                    }
                    if {[[$inst getMaster] getType] ne "CORE"} continue
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
                        if {([[$other getMTerm] getIoType] eq "OUTPUT") == $forward} {
                            lappend next $other_net
                        }
                    }
                }
            }
            set front $next
        }
    }
    dict values $flops
}

# Add clusters beside the register block and the port registers of each edge
set register_flops {}
foreach inst [$block getInsts] {
    if {[string match "u_regs.*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
        lappend register_flops $inst
    }
}
add_cluster_at_flops $register_flops registers
add_cluster_at_flops [port_flops {cxl_*}] west_ports
add_cluster_at_flops [port_flops {mem_*}] east_ports
add_cluster_at_flops [port_flops {apb_p* irq}] north_ports
puts "Spares: $cluster_count clusters, [llength $spares] cells"

# Legalize the spares alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set targets {}
foreach inst $spares {
    dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Check that no start cell moved and report how far the spares went
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
        utl::error FLW 303 "Start cell $name moved."
    }
}
set farthest 0
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
foreach inst $spares {
    lassign [dict get $targets [$inst getName]] target_x target_y
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%s %s %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $report
puts [format "Spares: %d cells legalized, at most %.2f um from their targets" [llength $spares] $farthest]

set report [open $::env(REPORTS_DIR)/spare_flops.txt w]
foreach line $leaf_report {
    puts $report [join $line " "]
}
close $report
set report [open $::env(REPORTS_DIR)/spare_clusters.txt w]
foreach line $cluster_report {
    lassign $line name x y why
    puts $report [format "%s %.3f %.3f %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $why]
}
close $report

# Report the spares' share of the standard-cell area
set spare_area 0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
}
set start_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [dict exists $start_cells [$inst getName]]} {
        set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight])}]
    }
}
puts [format "Spares: %.1f um2, %.2f%% of the start's %.1f um2 of standard cells" \
    [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $start_area}] [expr {$start_area / $dbu / $dbu}]]

# Route the tie nets and fill again
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
