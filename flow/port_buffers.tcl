# Port buffers

# Buffer every input port that still meets logic directly
# The flow's port buffering skips inputs under case analysis in the functional constraints (scan_clk, scan_in),
# which switch in scan shift, so these get their buffer here, at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name port_buf_$name -net_name port_net_$name
    incr buffered
}
puts "Port buffers: $buffered inputs buffered"
