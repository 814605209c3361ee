# Threshold swaps on the setup paths of a routed layout

set margin $::env(SETUP_MARGIN_PS)
set speedup $::env(SWAP_SPEEDUP)
set rounds $::env(SWAP_ROUNDS)
source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
report_worst_slack -max
report_tns

# Swap only LVT logic cells. Registers, latches and clock gates keep their threshold, because their clock pins are
# sinks of the frozen tree; the LVT and SLVT views of a cell differ only in the threshold layer, so no wire moves.
proc swappable {inst} {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
        return 0
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
        return 0
    }
    return 1
}

# Arrivals read in the report unit, ps
proc worst_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [expr {max($rise, $fall)}]
}

# Swap the slowest cells of each failing path until the expected gain covers the path's miss and the margin.
# The expected gain of a swap is SWAP_SPEEDUP of the cell's delay on the path.
set swapped {}
# Time every round afresh, since an incremental update after a swap read a few ps optimistic
for {set round 1} {$round <= $rounds} {incr round} {
    sta::delays_invalid
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        break
    }
    set round_swaps 0
    set worst 1e9
    foreach path_end $ends {
        set slack_ps [expr {[$path_end slack] * 1e12}]
        set worst [expr {min($worst, $slack_ps)}]
        set needed [expr {$margin - $slack_ps}]
        set cells {}
        set previous_arrival ""
        set start [get_property $path_end startpoint]
        set in_data 0
        foreach pin [lreverse [[$path_end path] pins]] {
            # Skip the launch clock's tree, which is frozen
            if {!$in_data} {
                if {$pin ne $start} {
                    continue
                }
                set in_data 1
            }
            set arrival [worst_arrival $pin]
            if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
                set inst [[sta::sta_to_db_inst [$pin instance]] getName]
                lappend cells [list $inst [expr {$arrival - $previous_arrival}]]
            }
            set previous_arrival $arrival
        }
        foreach cell [lsort -real -decreasing -index 1 $cells] {
            if {$needed <= 0} {
                break
            }
            lassign $cell name delay
            set inst [$block findInst $name]
            if {![swappable $inst]} {
                continue
            }
            set target [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]
            replace_cell $name $target
            dict set swapped $name $target
            incr round_swaps
            set needed [expr {$needed - $speedup * $delay}]
        }
    }
    puts [format "round %d: %d endpoints under %.1f ps, worst %.1f ps, %d swaps" $round [llength $ends] $margin \
        $worst $round_swaps]
    if {$round_swaps == 0} {
        break
    }
}

# Report the result
sta::delays_invalid
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
report_worst_slack -max
report_tns
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "FIGURE swapped_cells %d" [dict size $swapped]]
puts [format "FIGURE slvt_share_pct %.2f (%d of %d core cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
puts [format "FIGURE setup_wns_ps %.2f" $wns]

# Keep the list of swaps beside the layout
set out [open $::env(SWAP_LIST) w]
dict for {name target} $swapped {
    puts $out "$name $target"
}
close $out
write_db $::env(OUT_ODB)
write_sdc -no_timestamp $::env(OUT_SDC)
if {$wns < 0} {
    puts "FAIL: setup still misses by [format %.1f [expr {-$wns}]] ps at SS"
    exit 1
}
puts "PASS: setup met at SS after [dict size $swapped] threshold swaps"
