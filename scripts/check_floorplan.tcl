# Floorplan and scan check

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}
proc pass {text} {
    puts "ok    $text"
}
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Read the layout
foreach name {DEF_FILE FLOW_CONFIG FLOW_HOME START_UTILIZATION FLOORPLAN_LOG} {
    if {![info exists ::env($name)]} {
        puts "ERROR $name is not set"
        exit 2
    }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
puts "Reading $::env(DEF_FILE)"
if {[catch {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_def $::env(DEF_FILE)
} message]} {
    puts "ERROR cannot read the layout: $message"
    exit 2
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {![llength [$block getInsts]] || $die_width <= 0} {
    puts "ERROR the layout has no outline or no instances"
    exit 2
}

# Check the outline
puts "Outline"
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.2) <= 0.012} {
    pass [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
} else {
    fail [format "die %.2f x %.2f um, aspect %.3f, not 1.2:1 wide" $die_width $die_height $aspect]
}

# Hold a layout that keeps an earlier release's outline to that outline
set fixed_outline [expr {[info exists ::env(FIXED_DIE_SIZE)] && [llength $::env(FIXED_DIE_SIZE)] == 2}]
if {$fixed_outline} {
    lassign $::env(FIXED_DIE_SIZE) fixed_width fixed_height
    if {abs($die_width - $fixed_width) < 0.001 && abs($die_height - $fixed_height) < 0.001} {
        pass [format "die %.3f x %.3f um, the outline held from the earlier release" $die_width $die_height]
    } else {
        fail [format "die %.3f x %.3f um, not the held outline %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
    }
}

# Check utilization
# The start is the floorplan's own derivation from synthesis, which may miss the target only by the snap of the core to
# row pairs (0.54 um) and site pairs (0.108 um). The placed design, with port buffers and repair, must stay within
# four points of the start.
set target [expr {100.0 * $::env(START_UTILIZATION)}]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set derivation {}
if {![file readable $::env(FLOORPLAN_LOG)]} {
    puts "ERROR no floorplan log at $::env(FLOORPLAN_LOG)"
    exit 2
}
set log [open $::env(FLOORPLAN_LOG)]
while {[gets $log line] >= 0} {
    if {[regexp {^\s+(standard cells as synthesized|scan flop growth|macros)\M.*?\s(\d+\.\d+) um2$} $line -> item area]} {
        dict set derivation $item $area
    }
}
close $log
if {[dict size $derivation] != 3} {
    puts "ERROR the floorplan derivation is missing from $::env(FLOORPLAN_LOG)"
    exit 2
}
set start_area [tcl::mathop::+ {*}[dict values $derivation]]
set start [expr {100.0 * $start_area / $core_area}]
set snap [expr {$target * (0.054 * $core_height + 0.27 * $core_width + 0.054 * 0.27) / $core_area}]
if {$fixed_outline} {
    puts [format "note  starting utilization %.2f%% (%.0f um2 from synthesis with scan flops and macros) in the held outline, not judged against %.0f%%" \
        $start $start_area $target]
} elseif {abs($start - $target) <= $snap} {
    pass [format "starting utilization %.2f%% (%.0f um2 from synthesis with scan flops and macros), %.0f%% within the snap of %.2f points" \
        $start $start_area $target $snap]
} else {
    fail [format "starting utilization %.2f%%, not %.0f%% within the snap of %.2f points" $start $target $snap]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# In a held outline the placed design is judged around its own start
if {$fixed_outline} {
    set target $start
}
set low [expr {$target - 4.0}]
set high [expr {$target + 4.0}]
# A routed layout carries the tree, hold cells and spares on top of placement, so its figure is only shown
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
if {$routed} {
    puts [format "note  routed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), not judged" $utilization $cell_area $macro_area $core_area]
} elseif {$utilization >= $low && $utilization <= $high} {
    pass [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
} else {
    fail [format "placed utilization %.1f%%, outside %.0f%% to %.0f%% around the %.0f%% start" $utilization $low $high $target]
}

# Check the keep-out
puts "Keep-out"
set keepout_x0 [expr {[$die xMax] - round(20.0 * [$block getDbUnitsPerMicron])}]
set keepout_y1 [expr {[$die yMin] + round(20.0 * [$block getDbUnitsPerMicron])}]
proc in_keepout {box} {
    expr {[$box xMax] > $::keepout_x0 && [$box yMin] < $::keepout_y1}
}
set low_layers {M1 M2 M3 M4 M5}
set intruders {}
foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
if {[llength $intruders]} {
    fail "[llength $intruders] instances in the keep-out, such as [lindex $intruders 0]"
} else {
    pass "no instance in the keep-out"
}
set rows 0
foreach row [$block getRows] {
    if {[in_keepout [$row getBBox]]} {
        incr rows
    }
}
if {$rows} {
    fail "$rows rows reach into the keep-out"
} else {
    pass "no row in the keep-out"
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box yMax] >= $keepout_y1 && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
        set blocked 1
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box yMax] >= $keepout_y1 && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
if {$blocked} {
    pass "hard placement blockage over the keep-out"
} else {
    fail "no placement blockage covers the keep-out"
}
set missing [lmap layer $low_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
if {$routed} {
    puts "note  routing obstructions are not written with a routed layout, so its wires are checked below"
} elseif {[llength $missing]} {
    fail "no routing obstruction over the keep-out on $missing"
} else {
    pass "routing obstructions over the keep-out on $low_layers"
}
# Walk the wires only of nets with a pin within 10 um of the keep-out, since walking every wire takes too long
# The GDS check of the measurements looks at every shape.
proc near_keepout {net} {
    set margin [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMax] > $::keepout_x0 - $margin && [$box yMin] < $::keepout_y1 + $margin} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {[$box xMax] > $::keepout_x0 - $margin && [$box yMin] < $::keepout_y1 + $margin} {
                return 1
            }
        }
    }
    return 0
}
set metal {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_keepout $box]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layers [expr {$via eq "NULL" ? [[$box getBlockVia] getBottomLayer] : [$via getBottomLayer]}]
                set layer_name [$layers getName]
            } else {
                set layer_name [[$box getTechLayer] getName]
            }
            if {$layer_name in $low_layers} {
                lappend metal "[$net getName] on $layer_name"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![near_keepout $net]} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![in_keepout $shape]} continue
            if {[$shape isVia]} {
                set layer_name [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set layer_name [[$shape getTechLayer] getName]
            }
            if {$layer_name in $low_layers} {
                lappend metal "[$net getName] on $layer_name"
            }
        }
    }
}
if {[llength $metal]} {
    fail "[llength $metal] shapes below M6 in the keep-out, such as [lindex $metal 0]"
} else {
    pass "no metal below M6 in the keep-out"
}

# Check pins
puts "Pins"
set sides {
    west  {cxl_* clk_core rst_core_n}
    east  {mem_* clk_mem rst_mem_n}
    north {apb_* pclk irq}
    south {scan_* test_mode}
}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || ![llength [[lindex $pins 0] getBoxes]]} {
        lappend pin_faults "$name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set direction [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    if {$side ne $expected} {
        lappend pin_faults "$name is on the $side edge, not $expected"
    } elseif {[$layer getDirection] ne $direction} {
        lappend pin_faults "$name is on [$layer getName], not a [string tolower $direction] layer"
    } elseif {$side eq "east" && [$box yMin] < $keepout_y1} {
        lappend pin_faults "$name on the east edge starts below the keep-out's top"
    } elseif {$side eq "south" && [$box xMax] > $keepout_x0} {
        lappend pin_faults "$name on the south edge ends east of the keep-out's west side"
    }
    incr pin_count
}
if {[llength $pin_faults]} {
    fail "[llength $pin_faults] pins misplaced, such as [lindex $pin_faults 0]"
} else {
    pass "$pin_count pins on their edges and layers, clear of the keep-out"
}

# Check macros
puts "Macros"
set third [expr {[um [$core dx]] / 3.0}]
set core_x0 [um [$core xMin]]
set tracker {}
set two_clock {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name has orientation [$inst getOrient], not R0 or MY"
    }
    if {[regexp {^u_tracker[./]g_bank\\?\[(\d)\\?\]} $name -> bank]} {
        dict set tracker $bank $inst
    } else {
        lappend two_clock $inst
    }
}
if {[dict size $tracker] != 4 || [llength $two_clock] != 9} {
    fail "found [dict size $tracker] tracker banks and [llength $two_clock] two-clock macros, not 4 and 9"
} else {
    set west_edge {}
    set east_edge {}
    dict for {bank inst} $tracker {
        set box [$inst getBBox]
        set wanted [expr {$bank < 2 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            fail "tracker bank $bank is [$inst getOrient], not $wanted"
        }
        if {[um [$box xMax]] > $core_x0 + $third + 0.5} {
            fail "tracker bank $bank reaches past the west third"
        }
        lappend [expr {$bank < 2 ? "west_edge" : "east_edge"}] [um [expr {$bank < 2 ? [$box xMax] : [$box xMin]}]]
    }
    set channel [expr {[tcl::mathfunc::min {*}$east_edge] - [tcl::mathfunc::max {*}$west_edge]}]
    if {$channel >= 10.0} {
        pass [format "tracker banks: west pair MY, east pair R0, channel %.2f um, in the west third" $channel]
    } else {
        fail [format "tracker channel %.2f um is under 10 um" $channel]
    }
    set columns {}
    foreach inst $two_clock {
        set box [$inst getBBox]
        if {[um [$box xMin]] < $core_x0 + $third - 0.5 || [um [$box xMax]] > $core_x0 + 2 * $third + 0.5} {
            fail "[$inst getName] lies outside the middle third"
        }
        dict lappend columns [$box xMin] $inst
    }
    set column_sizes [lmap {x insts} $columns {llength $insts}]
    if {$column_sizes eq {3 3 3}} {
        pass "two-clock macros in three columns of three in the middle third"
    } else {
        fail "two-clock macros form columns of $column_sizes, not three of three"
    }
    set all_macros [concat [dict values $tracker] $two_clock]
    foreach inst $all_macros {
        set box [$inst getBBox]
        set pins_east [expr {[$inst getOrient] eq "MY"}]
        set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
        set space [expr {$pins_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
        foreach other $all_macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {$pins_east && [$other_box xMin] >= $edge} {
                set space [expr {min($space, [$other_box xMin] - $edge)}]
            } elseif {!$pins_east && [$other_box xMax] <= $edge} {
                set space [expr {min($space, $edge - [$other_box xMax])}]
            }
        }
        if {[um $space] < 10.0} {
            fail [format "%s faces only %.2f um of channel on its pin edge" [$inst getName] [um $space]]
        }
    }
}

# Trace each flop's clock back to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return ""
        }
        set driver [$output getInst]
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$driver findITerm CLK]
        } elseif {[string match AO22* $master_name]} {
            set iterm [$driver findITerm B1]
        } else {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Find the source of a net behind any buffers and inverters that repair put on it
proc chain_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match AND2* $master_name] && [chain_source [[$inst findITerm B] getNet]] eq "scan_en"} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Tell unused spare flops, whose clock is tied low, from the chained flops
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]
}

# Check scan chains
puts "Scan chains"
set domain_order {pclk clk_mem clk_core}
set scan_flops 0
set unused_spare_flops 0
set successor {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] && [string match spare_ff_* [$inst getName]] && [tied_low [$inst findITerm CLK]]} {
        incr unused_spare_flops
        continue
    }
    if {[string match SDF* $master_name]} {
        incr scan_flops
        set input [$inst findITerm SI]
    } elseif {[string match DLL* $master_name]} {
        set input [$inst findITerm D]
    } else {
        continue
    }
    set source [chain_source [$input getNet]]
    if {$source ne ""} {
        dict lappend successor $source $inst
    }
}
set chained 0
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chain_count
    set current "scan_in\[$chain\]"
    set domains {}
    set length 0
    set lockups 0
    set last ""
    set fault ""
    while {$fault eq "" && [dict exists $successor $current]} {
        set next [dict get $successor $current]
        if {[llength $next] != 1} {
            set fault "forks at $current"
            break
        }
        set current [$next getName]
        set domain [clock_root [$next findITerm CLK]]
        if {[string match DLL* [[$next getMaster] getName]]} {
            incr lockups
            set lockup_domain $domain
            continue
        }
        if {![llength $domains] || [lindex $domains end] ne $domain} {
            if {[llength $domains] && (![info exists lockup_domain] || $lockup_domain ne [lindex $domains end])} {
                set fault "changes from [lindex $domains end] to $domain without a lockup latch"
            }
            lappend domains $domain
        }
        unset -nocomplain lockup_domain
        incr length
        incr chained
        set last $next
        if {$length > $scan_flops} {
            set fault "loops"
        }
    }
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$fault eq "" && $domains ne $domain_order} {
        set fault "passes through domains $domains, not $domain_order"
    }
    if {$fault eq "" && ($out_bterm eq "NULL" || $last eq "" || [chain_source [$out_bterm getNet]] ne [$last getName])} {
        set fault "does not end at scan_out\[$chain\] after $length flops, the last [expr {$last eq {} ? {none} : [$last getName]}]"
    }
    if {$fault eq "" && [string match *sync_meta* [$last getName]]} {
        set fault "ends on the synchronizer first stage [$last getName]"
    }
    if {$fault eq ""} {
        pass "chain $chain: $length flops, $lockups lockup latches, domains [join $domains { -> }]"
    } else {
        fail "chain $chain $fault"
    }
}
if {$chain_count != 8} {
    fail "$chain_count scan chains, not 8"
}
set ungated {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set gated 0
    for {set depth 0} {$depth < 8 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match AND2* [[$inst getMaster] getName]] && [chain_source [[$inst findITerm B] getNet]] eq "scan_en"} {
            set gated 1
            break
        }
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {!$gated} {
        lappend ungated "scan_out\[$chain\]"
    }
}
if {[llength $ungated]} {
    fail "[llength $ungated] scan outputs are not gated by scan_en, such as [lindex $ungated 0]"
} else {
    pass "every scan output is gated by scan_en"
}
if {$chained != $scan_flops || $scan_flops == 0} {
    fail "$chained of $scan_flops scan flops are on a chain, and $unused_spare_flops unused spare flops are off them"
} elseif {$unused_spare_flops > 0} {
    pass "all $scan_flops scan flops are on the 8 chains, and the $unused_spare_flops unused spare flops, clock tied low, are the only flops off them"
} else {
    pass "all $scan_flops scan flops are on the 8 chains"
}

# Check that spare cells keep out of the macros' halos
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set spare_count 0
set in_halo {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_count
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            lappend in_halo [$inst getName]
            break
        }
    }
}
if {[llength $in_halo]} {
    fail "[llength $in_halo] spare cells within 2 um of a macro, such as [lindex $in_halo 0]"
} elseif {$spare_count > 0} {
    pass "none of the $spare_count spare cells is within a macro's 2 um halo"
}

# Check routing layers
puts "Routing layers"
set settings [open $::env(FLOW_CONFIG)]
set top_layer ""
while {[gets $settings line] >= 0} {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $line -> top_layer
}
close $settings
if {$top_layer eq "M7"} {
    pass "MAX_ROUTING_LAYER is M7 in $::env(FLOW_CONFIG)"
} else {
    fail "MAX_ROUTING_LAYER is '$top_layer' in $::env(FLOW_CONFIG), not M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set above 0
    while {!$above && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                set above 1
                break
            }
        }
    }
    if {$above} {
        lappend high [$net getName]
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high [$bterm getName]
            }
        }
    }
}
if {[llength $high]} {
    fail "[llength $high] signal nets or pins above M7, such as [lindex $high 0]"
} else {
    pass "no signal wire or pin above M7"
}

if {$failures} {
    puts "CHECK FLOORPLAN FAIL: $failures failures"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
