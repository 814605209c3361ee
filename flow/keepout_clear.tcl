# Keep-out clearance after global placement

# Move cells that global placement left over the keep-out to its nearer edge, because the placer treats the
# blockage as density and can leave a cell straddling it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_x0 [expr {[$die xMax] - round(20.0 * $dbu)}]
set keepout_y1 [expr {[$die yMin] + round(20.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $keepout_x0 || [$box yMin] >= $keepout_y1} continue
    lassign [$inst getLocation] x y
    if {[$box xMax] - $keepout_x0 <= $keepout_y1 - [$box yMin]} {
        set x [expr {$keepout_x0 - [$box dx]}]
    } else {
        set y $keepout_y1
    }
    $inst setLocation $x $y
    incr moved
}
puts "Keep-out clearance: $moved cells moved out"
