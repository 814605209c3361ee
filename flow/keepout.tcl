# Monitor keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_size [expr {round(20.0 * $dbu)}]
set keepout_x0 [expr {[$die xMax] - $keepout_size}]
set keepout_y1 [expr {[$die yMin] + $keepout_size}]

# Block cells
set blockage [odb::dbBlockage_create $block $keepout_x0 [$die yMin] [$die xMax] $keepout_y1]

# Block routing and supply metal below M6
foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $keepout_x0 [$die yMin] [$die xMax] $keepout_y1
}

# Shorten rows that reach into the keep-out
# Cutting the rows keeps taps and followpin rails out of the corner, which a placement blockage alone does not.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set sites [expr {([$row getSpacing] > 0 ? ($keepout_x0 - [lindex $origin 0]) / [$row getSpacing] : 0)}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}
puts [format "Keep-out %.2f %.2f %.2f %.2f um: placement blockage, M1-M5 obstructions, rows shortened" \
    [expr {$keepout_x0 / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$keepout_y1 / double($dbu)}]]
