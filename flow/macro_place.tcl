# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site 0.054
set row 0.27
set channel $::env(MACRO_CHANNEL)

# Find the register files by master and path
set tracker {}
set two_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    if {[regexp {^u_tracker[./]g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set tracker $bank $inst
    } elseif {[regexp {^u_write_buffer[./]g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set two_clock [expr {$bank + 1}] $inst
    } elseif {[regexp {^u_header_queue[./]u_ram} $name]} {
        dict set two_clock 0 $inst
    } else {
        utl::error FLW 1 "Register file $name is at no planned place."
    }
}
if {[dict size $tracker] != 4 || [dict size $two_clock] != 9} {
    utl::error FLW 2 "Expected 4 tracker banks and 9 two-clock macros, found [dict size $tracker] and [dict size $two_clock]."
}
set master [[dict get $tracker 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Move a macro by whole sites until its pin edge has the M5 track phase that routed clean
# The pins are 24 nm squares on the edge. Edges facing west (R0) routed clean with a track 18 nm inside the edge and
# edges facing east (MY) with the edge midway between tracks, while other phases left up to 1,700 spacing faults at
# the pins. The phase is the edge's distance past the last M5 track.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track_step [expr {$track_step / double($dbu)}]
proc on_track {x edge_offset phase_target site track_origin track_step} {
    set best $x
    set best_error 1.0
    for {set shift -4} {$shift <= 4} {incr shift} {
        set candidate [expr {$x + $shift * $site}]
        set edge [expr {$candidate + $edge_offset}]
        set phase [expr {fmod($edge - $track_origin, $track_step)}]
        set error [expr {abs($phase - $phase_target)}]
        if {$error < $best_error - 1e-6} {
            set best $candidate
            set best_error $error
        }
    }
    return $best
}

# Place tracker banks
# Banks 0 and 1 face banks 2 and 3 across one channel, with the group's east edge on the west third's boundary.
set group_width [expr {2 * $macro_width + $channel}]
set west_x [snap [expr {$core_x0 + $core_width / 3.0 - $group_width}] $site]
set east_x [snap [expr {$west_x + $macro_width + $channel}] $site]
set group_y [snap [expr {$core_y0 + ($core_height - 2 * $macro_height) / 2.0}] $row]
foreach bank {0 1 2 3} {
    set x [expr {$bank < 2 ? $west_x : $east_x}]
    set y [expr {$group_y + ($bank % 2) * $macro_height}]
    set orientation [expr {$bank < 2 ? "MY" : "R0"}]
    set x [on_track $x [expr {$bank < 2 ? $macro_width : 0.0}] [expr {$bank < 2 ? 0.024 : 0.030}] \
        $site $track_origin $track_step]
    place_macro -macro_name [[dict get $tracker $bank] getName] -location [list $x $y] -orientation $orientation
}

# Place two-clock macros
# Columns 0 and 1 face each other across a channel, and column 2 faces the memory-side logic to its east.
set columns_width [expr {3 * $macro_width + 2 * $channel}]
set column_x0 [expr {$core_x0 + $core_width / 3.0 + ($core_width / 3.0 - $columns_width) / 2.0}]
set column_x0 [expr {max($column_x0, $east_x + $macro_width + 2 * $site * 40)}]
set gap [expr {($core_height - 3 * $macro_height) / 4.0}]
if {$gap < 1.0 || $column_x0 + $columns_width > $core_x0 + $core_width} {
    utl::error FLW 3 [format "Core %.1f x %.1f um is too small for three columns of register files." $core_width $core_height]
}
foreach index [lsort -integer [dict keys $two_clock]] {
    set column [expr {$index / 3}]
    set level [expr {$index % 3}]
    set x [snap [expr {$column_x0 + $column * ($macro_width + $channel)}] $site]
    set y [snap [expr {$core_y0 + $gap + $level * ($macro_height + $gap)}] $row]
    set orientation [expr {$column == 1 ? "R0" : "MY"}]
    set x [on_track $x [expr {$column == 1 ? 0.0 : $macro_width}] [expr {$column == 1 ? 0.030 : 0.024}] \
        $site $track_origin $track_step]
    place_macro -macro_name [[dict get $two_clock $index] getName] -location [list $x $y] -orientation $orientation
}

# Report placement
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macro %-45s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
