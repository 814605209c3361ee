# After the clock tree

set block [ord::get_db_block]

# Take out the port buffer of each functional clock
# The tree builder puts a root buffer of its own at the pin and moves the port buffer and the clock mux to the
# middle of the tree, so the port buffer only adds a stage (38 ps at SS on clk_core) ahead of the mux. The root
# buffer at the pin stays as the port's buffer.
foreach port {clk_core clk_mem pclk} {
    set port_net [[$block findBTerm $port] getNet]
    set root_buffer ""
    foreach iterm [$port_net getITerms] {
        set root_buffer [$iterm getInst]
    }
    if {[llength [$port_net getITerms]] != 1 || ![string match clkbuf_* [$root_buffer getName]]} {
        puts "Clock port $port: no tree root buffer at the pin, port buffer kept"
        continue
    }
    set root_net [[$root_buffer findITerm Y] getNet]
    set port_buffer ""
    foreach iterm [$root_net getITerms] {
        if {[string match port_buf_* [[$iterm getInst] getName]]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        puts "Clock port $port: no port buffer behind [$root_buffer getName]"
        continue
    }
    set buffered_net [[$port_buffer findITerm Y] getNet]
    foreach iterm [$buffered_net getITerms] {
        if {[$iterm getInst] ne $port_buffer} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    puts "Clock port $port: [$port_buffer getName] removed, [$root_buffer getName] drives [$buffered_net getName]'s loads"
    odb::dbInst_destroy $port_buffer
    odb::dbNet_destroy $buffered_net
}

# Report the root of each tree
foreach mux [get_cells *clock_mux.u_mux] {
    set root [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    set loads [get_pins -of_objects $root -filter "direction == input"]
    puts [format "Clock tree root %s drives %d pins: %s" [get_full_name $root] [llength $loads] \
        [join [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}] " "]]
}

proc clock_net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    get_full_name $net
}

# Walk up the tree from a net through buffers and inverters, and list the nets passed
proc tree_path {net} {
    set path [list $net]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $path
        }
        set net [[$driver findITerm A] getNet]
        lappend path $net
    }
}

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give each macro clock pin a buffer of its own, fed two levels above the leaves of the flops that feed it
# The new buffer stands beside the macro in place of a leaf buffer and a level of the tree, so the pin arrives about
# one buffer delay ahead of those flops. That gives hold margin into the macro without delay cells, while no long
# wire loads a tree net. Only leaves of the pin's own tree count, because crossing FIFOs also feed the read address
# from the other clock.
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set macro_launch {}
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name old_net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old_net [$block findNet $old_net_name]
    if {$pin_name eq "wclk"} {
        set data_pins [get_pins -quiet [list $inst_name/wen_in $inst_name/waddr_in* $inst_name/wdata_in*]]
    } else {
        set data_pins [get_pins -quiet [list $inst_name/ren_in $inst_name/raddr_in*]]
    }
    lassign [center_of [$iterm getBBox]] pin_x pin_y

    # Find the tree net two levels above a launching leaf that passes nearest to the pin
    set feed ""
    set feed_distance 1e12
    set flop_pins {}
    foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} continue
        set leaf_name [clock_net_of $clock_pin]
        if {$leaf_name eq ""} continue
        set path [tree_path [$block findNet $leaf_name]]
        if {$old_net ni $path} continue
        lappend flop_pins $clock_pin
        set net [lindex $path [expr {min(2, [llength $path] - 1)}]]
        foreach other [$net getITerms] {
            lassign [center_of [[$other getInst] getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $feed_distance} {
                set feed $net
                set feed_distance $distance
            }
        }
    }
    if {$feed eq ""} {
        utl::error FLW 102 "No flop on the tree of $old_net_name drives the data pins of $inst_name/$pin_name."
    }
    dict set macro_launch $inst_name/$pin_name $flop_pins

    # Place the buffer at the pin and wire it
    set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$index"]
    set net [odb::dbNet_create $block "macro_clknet_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [$inst getBBox]
    set halo [expr {round(2.5 * $dbu)}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        $buffer setLocation [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}] $pin_y
    } else {
        $buffer setLocation [expr {[$macro_box xMax] + $halo}] $pin_y
    }
    $buffer setPlacementStatus PLACED
    incr index
    puts [format "Macro clock %s/%s: buffer on %s, %.1f um away (%d launching flops)" $inst_name $pin_name \
        [$feed getName] [expr {$feed_distance / double($dbu)}] [llength $flop_pins]]
}
detailed_placement
global_connect

# Compare each macro clock pin with its launching flops
estimate_parasitics -placement
foreach {macro_pin flop_pins} $macro_launch {
    set macro_arrival [get_property [get_pins $macro_pin] arrival_max_rise]
    set flop_arrivals [lmap pin $flop_pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    puts [format "Macro clock %s arrives %.1f ps, its launching flops %.1f ps on average (%.1f to %.1f)" $macro_pin \
        $macro_arrival $mean [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
}

# Delay the clk_mem and pclk trees at their roots towards the clk_core tree's mean insertion
# In scan shift the three trees all carry scan_clk, and paths into the core domain (APB bridge data, completion
# pointers) are then timed for hold against a core tree that comes 80 to 100 ps later. Matching the trees costs a
# few root buffers in place of over a thousand hold cells, and leaves functional timing alone, because port budgets
# count from the mean arrival and the crossings are bounded without clock latency. The aim stops at
# CLOCK_BALANCE_PS, so that no tree is delayed past the insertion target.
proc mean_latency {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            lappend arrivals $arrival
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set root_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set core_latency [mean_latency clk_core]
set balance_latency [expr {min($core_latency, $::env(CLOCK_BALANCE_PS))}]
foreach {clock mux_name} {clk_mem u_mem_clock_mux.u_mux pclk u_apb_clock_mux.u_mux} {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        utl::error FLW 103 "Clock mux $mux_name is missing."
    }
    set latency [mean_latency $clock]
    set added 0
    while {$balance_latency - $latency > 10.0 && $added < 12} {
        set output [$mux findITerm Y]
        set root [$output getNet]
        set net [odb::dbNet_create $block "${clock}_root_delay_$added"]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $root_master "${clock}_root_delay_buf_$added"]
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $root
        $buffer setLocation {*}[$mux getLocation]
        $buffer setPlacementStatus PLACED
        incr added
        set latency [mean_latency $clock]
    }
    puts [format "Clock %s: %d root buffers, mean insertion %.1f ps against %.1f ps on clk_core (aim %.1f ps)" \
        $clock $added $latency $core_latency $balance_latency]
}
detailed_placement
global_connect

# Give every clock net the double-width rule
create_ndr -name clock_2w2s -width *2 -spacing *2
assign_ndr -ndr clock_2w2s -all_clocks

# Read the constraints again with the tree in place
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Report clock arrivals before repair
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# Repair setup and hold at both corners with the delay cells free
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper
set func_hold_cells [llength [get_cells -quiet hold*]]

# Repair hold in scan shift on top
# The shift paths cross the three trees on one clock, so their hold cells are counted apart from the functional ones.
source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -placement
repair_timing_helper -hold
set all_hold_cells [llength [get_cells -quiet hold*]]
puts "Hold cells: $func_hold_cells for functional paths, [expr {$all_hold_cells - $func_hold_cells}] more for scan shift"

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay min -scene $scene -format end -group_path_count 3
}
report_worst_slack -max
report_tns
