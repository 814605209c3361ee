# Hold-buffer and SLVT shares

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {![file exists $::env(DEF)]} {
    puts "FAIL: no layout at $::env(DEF)"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Find the spares that drive logic, or a used spare, and leave the others out of both shares
# An unused spare drives no net, and an unused spare's tie cell drives unused spares alone.
proc drives_used {inst used} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {$load eq $inst} continue
            if {![string match spare_* [$load getName]] || [dict exists $used [$load getName]]} {
                return 1
            }
        }
    }
    return 0
}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
set used {}
set grown 1
while {$grown} {
    set grown 0
    foreach inst $spares {
        if {![dict exists $used [$inst getName]] && [drives_used $inst $used]} {
            dict set used [$inst getName] 1
            set grown 1
        }
    }
}
set unused_spares 0
set used_spares 0

# Sort instances into logic cells, hold cells and SLVT cells
set logic_count 0
set logic_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP BLOCK}} {
        continue
    }
    set name [$inst getName]
    set cell [$master getName]
    set used_spare 0
    if {[string match spare_* $name]} {
        if {![dict exists $used $name]} {
            incr unused_spares
            continue
        }
        incr used_spares
        set used_spare 1
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
    if {[string match hold* $name] || [string match HB* $cell] || ($used_spare && [string match BUF* $cell])} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt_count
    }
}
if {$logic_count == 0} {
    puts "FAIL: the layout holds no standard cells"
    exit 1
}

# Compare with the targets
set hold_pct [expr {100.0 * $hold_area / $logic_area}]
set slvt_pct [expr {100.0 * $slvt_count / $logic_count}]
puts [format "standard cells: %d, %.1f um2" $logic_count $logic_area]
puts [format "spare cells: %d used, counted as logic; %d unused, left out" $used_spares $unused_spares]
puts [format "FIGURE hold_buffer_cells %d" $hold_count]
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_pct]
puts [format "FIGURE slvt_instance_pct %.2f" $slvt_pct]
set failed 0
if {$hold_pct >= 10.0} {
    puts [format "FAIL: hold buffers take %.2f%% of standard-cell area, limit 10%%" $hold_pct]
    set failed 1
} else {
    puts [format "PASS: hold buffers take %.2f%% of standard-cell area, limit 10%%" $hold_pct]
}
if {$slvt_pct > 28.0} {
    puts [format "FAIL: SLVT on %.2f%% of instances, limit 28%%" $slvt_pct]
    set failed 1
} else {
    puts [format "PASS: SLVT on %.2f%% of instances, limit 28%%" $slvt_pct]
}
exit $failed
