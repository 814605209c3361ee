# Floorplan outline

# Bar cells before the floorplan's first timing repair, which the flow runs without its own list.
set_dont_use $::env(DONT_USE_CELLS)

# Add the scan twin of every flop to the measured area because the swap to scan flops comes after this step.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin_name]} {
        set twin [$db findMaster $twin_name]
        set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
        incr flop_count
    }
}

# Size the core for the target utilization
set utilization $::env(START_UTILIZATION)
set aspect 1.2
set margin 2.16
set core_target [expr {($std_area + $scan_area + $macro_area) / $utilization}]

# Solve (aspect * H - 2m) (H - 2m) = core area for the die height H, so that the die itself is 1.2:1.
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap the core to whole row pairs and site pairs
set row_pair 0.54
set site_pair 0.108
set core_height [expr {round(($die_height - 2 * $margin) / $row_pair) * $row_pair}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_pair) * $site_pair}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Keep the outline of an earlier release where one is given, since the top level was built against it
if {[info exists ::env(FIXED_DIE_SIZE)] && [llength $::env(FIXED_DIE_SIZE)] == 2} {
    lassign $::env(FIXED_DIE_SIZE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    puts [format "  outline held at %.3f x %.3f um" $die_width $die_height]
}
set core_area [expr {$core_width * $core_height}]

puts "Floorplan derivation"
puts [format "  standard cells as synthesized  %10.1f um2" $std_area]
puts [format "  scan flop growth (%d flops)   %10.1f um2" $flop_count $scan_area]
puts [format "  macros                         %10.1f um2" $macro_area]
puts [format "  core target at %.0f%%            %10.1f um2" [expr {$utilization * 100}] $core_target]
puts [format "  core %.3f x %.3f um        %10.1f um2" $core_width $core_height $core_area]
puts [format "  die  %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization with scan flops    %10.2f %%" [expr {100.0 * ($std_area + $scan_area + $macro_area) / $core_area}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
