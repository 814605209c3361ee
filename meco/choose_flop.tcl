# Added clock arrival of each spare flop beside the IRQ_ENABLE leaves, at one corner

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set radius_um 6.0

# Read the kit and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT SLVT RVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(DEF)
read_sdc $::env(SDC)
set ::env(PLATFORM_DIR) $platform
source $::env(HIU_ROOT)/flow/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaves that clock IRQ_ENABLE bits 0 to 8
set leaves {}
foreach inst [$block getInsts] {
    if {[string match u_regs.irq_enable* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    }
}
if {[llength [dict keys $leaves]] == 0} {
    puts "FAIL: no IRQ_ENABLE register found"
    exit 1
}
dict for {leaf bits} $leaves {
    puts "Leaf $leaf clocks [llength $bits] IRQ_ENABLE bits"
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the spare flops within reach of a sink of each leaf
set candidates {}
foreach inst [$block getInsts] {
    if {![string match spare_ff_clk_core_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    lassign [pin_point [$inst findITerm CLK]] x y
    foreach leaf [dict keys $leaves] {
        set nearest 1e12
        foreach iterm [[$block findNet $leaf] getITerms] {
            lassign [pin_point $iterm] sx sy
            set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
        }
        if {$nearest <= $radius_um * $dbu} {
            lappend candidates [list [$inst getName] $leaf [expr {$nearest / double($dbu)}]]
        }
    }
}
if {[llength $candidates] == 0} {
    puts "FAIL: no spare flop within $radius_um um of an IRQ_ENABLE leaf"
    exit 1
}

# Measure the latest arrival on a leaf
proc leaf_latest {leaf} {
    set latest -1e9
    foreach pin [get_pins -of_objects [get_nets $leaf]] {
        if {[get_property $pin direction] ne "input"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

# Hang each candidate on its leaf in turn
estimate_parasitics -placement
set before {}
foreach leaf [dict keys $leaves] {
    dict set before $leaf [leaf_latest $leaf]
}
foreach candidate $candidates {
    lassign $candidate name leaf distance
    set clock_pin [[$block findInst $name] findITerm CLK]
    set tie_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $leaf]
    estimate_parasitics -placement
    set after [leaf_latest $leaf]
    $clock_pin disconnect
    $clock_pin connect $tie_net
    set latest [dict get $before $leaf]
    puts [format "CANDIDATE %s %s %s %.2f %.2f %.2f" $corner $name $leaf $distance $latest [expr {$after - $latest}]]
}
exit 0
