# Metal-only ECO: the log overflow interrupt on the spare-cell base

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MECO_SOURCE_ODB) $::env(MECO_SOURCE_SDC)
source $::env(MECO_SIGNALS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Find a register by its name without the layout's escapes
proc find_register {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string equal -length [string length $prefix] $plain $prefix] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 401 "Expected one register named $prefix*, found [llength $found]."
    }
    return [lindex $found 0]
}

# Take the unused spare of a type nearest an anchor cell, with its inputs freed from the tie cell
set taken {}
proc take_spare {master_prefix anchor role} {
    global block taken
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_cluster_* $name] || [dict exists $taken $name]} continue
        if {![string match ${master_prefix}_* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        set gap [distance $inst $anchor]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        utl::error FLW 402 "No unused spare $master_prefix left for $role."
    }
    foreach iterm [$best getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm disconnect
        }
    }
    dict set taken [$best getName] $role
    puts [format "ECO: %s takes %s, %.1f um from %s" $role [$best getName] [expr {$best_gap / double($::dbu)}] [$anchor getName]]
    return $best
}

# Take the net of a signal whose driver is nearest an anchor cell
proc signal {name anchor} {
    global block eco_signals
    set best ""
    foreach net_name [dict get $eco_signals $name] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 403 "Signal $name names net $net_name, which the layout lacks."
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set gap [distance [$iterm getInst] $anchor]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    return $best
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

# Hang the spare flop on the leaf of IRQ_ENABLE bits 0 to 8
set flop [$block findInst $::env(MECO_FLOP)]
set leaf [$block findNet $::env(MECO_LEAF)]
if {$flop eq "NULL" || $leaf eq "NULL"} {
    utl::error FLW 404 "No spare flop $::env(MECO_FLOP) or leaf $::env(MECO_LEAF)."
}
foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm disconnect
    }
}
dict set taken [$flop getName] IRQ_ENABLE[9]
connect $flop CLK $leaf

# Join the scan chain between two flops of the same leaf
# The flop goes between a flop on the leaf and its successor on the leaf, the pair nearest the spare.
set best_pair ""
foreach iterm [$leaf getITerms] {
    set next [$iterm getInst]
    if {$next eq $flop || ![string match SDF* [[$next getMaster] getName]]} continue
    set scan_net [[$next findITerm SI] getNet]
    if {$scan_net eq "NULL"} continue
    foreach driver [$scan_net getITerms] {
        set previous [$driver getInst]
        if {[[$driver getMTerm] getName] ne "QN" || ![string match SDF* [[$previous getMaster] getName]]} continue
        if {[[$previous findITerm CLK] getNet] ne $leaf} continue
        set gap [expr {[distance $flop $previous] + [distance $flop $next]}]
        if {$best_pair eq "" || $gap < $best_gap} {
            set best_pair [list $previous $next $scan_net]
            set best_gap $gap
        }
    }
}
if {$best_pair eq ""} {
    utl::error FLW 405 "No scan link between two flops of [$leaf getName]."
}
lassign $best_pair previous next scan_net
set enable_n [new_net meco_irq_enable_9_n]
connect $flop QN $enable_n
connect $flop SI $scan_net
connect $flop SE [[$next findITerm SE] getNet]
connect $next SI $enable_n
puts "ECO: scan chain [$previous getName] -> [$flop getName] -> [$next getName]"
set report [open $::env(REPORTS_DIR)/meco_chain.txt w]
puts $report "[$previous getName]\t[$flop getName]\t[[$flop getMaster] getName]\t[$next getName]"
close $report

# Load and reset of IRQ_ENABLE bit 9, like bits 0 to 8
set enable [new_net meco_irq_enable_9]
set inverter [take_spare INVx1 $flop enable_true]
connect $inverter A $enable_n
connect $inverter Y $enable
set next_state [new_net meco_irq_enable_9_next]
set load [take_spare AO22x1 $flop enable_next]
connect $load A1 [signal enable_hold $flop]
connect $load A2 $enable
connect $load B1 [signal write_data_9 $flop]
connect $load B2 [signal enable_load $flop]
connect $load Y $next_state
connect $flop D $next_state

# Add the overflow term to the interrupt, held low in core reset
set irq_register [find_register {u_regs.irq_core$}]
set irq_old [[$irq_register findITerm D] getNet]
set irq_term [new_net meco_irq_overflow]
set both [take_spare NOR2xp33 $irq_register irq_term]
connect $both A $enable_n
connect $both B [signal overflow_n $irq_register]
connect $both Y $irq_term
set irq_next [new_net meco_irq_core_next]
set merge [take_spare AO22x1 $irq_register irq_next]
connect $merge A1 $irq_term
connect $merge A2 [signal reset_n $irq_register]
connect $merge B1 $irq_old
connect $merge B2 $irq_old
connect $merge Y $irq_next
connect $irq_register D $irq_next

# Add bit 9 to the read data of IRQ_STATUS and IRQ_ENABLE, on a read access alone
set data_register [find_register {u_regs.response_data[9]$}]
set data_old [[$data_register findITerm D] getNet]
set overflow [new_net meco_log_overflow]
set inverter [take_spare INVx1 $data_register overflow_true]
connect $inverter A [signal overflow_n $data_register]
connect $inverter Y $overflow
set read_bit [new_net meco_read_9]
set select [take_spare AO22x1 $data_register read_select]
connect $select A1 [signal status_hit $data_register]
connect $select A2 $overflow
connect $select B1 [signal enable_hit $data_register]
connect $select B2 $enable
connect $select Y $read_bit
set read_bit_n [new_net meco_read_9_access_n]
set gate [take_spare NAND2xp5 $data_register read_access]
connect $gate A [signal access_start $data_register]
connect $gate B $read_bit
connect $gate Y $read_bit_n
set read_data [new_net meco_read_9_data]
set gate [take_spare NOR2xp33 $data_register read_not_write]
connect $gate A $read_bit_n
connect $gate B [signal bridge_write $data_register]
connect $gate Y $read_data
set data_next [new_net meco_response_data_9_next]
set merge [take_spare OA22x2 $data_register read_merge]
connect $merge A1 $read_data
connect $merge A2 $data_old
connect $merge B1 $read_data
connect $merge B2 $data_old
connect $merge Y $data_next
connect $data_register D $data_next

# Leave a tie cell that ties nothing now on its own net, without loads
# A tie cell with no net at all reads as a removed cell in the sign-off's netlist comparison.
foreach inst [$block getInsts] {
    if {![string match spare_*_tie [$inst getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        puts "ECO: [$inst getName] ties nothing now"
    }
}

# Check that no cell was added, removed, resized or moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] ||
        [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        utl::error FLW 406 "Cell $name differs from the start."
    }
}
if {[llength [$block getInsts]] != [dict size $start_places]} {
    utl::error FLW 407 "The cell count differs from the start."
}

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
puts "ECO: [dict size $taken] spares used, [llength $touched] nets to route"
set report [open $::env(REPORTS_DIR)/meco_touched_nets.txt w]
puts $report [join [lsort $touched] "\n"]
close $report
set report [open $::env(REPORTS_DIR)/meco_spares.txt w]
dict for {name role} $taken {
    puts $report "$name [[[$block findInst $name] getMaster] getName] $role"
}
close $report

# Route the change
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/meco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
