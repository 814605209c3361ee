# Port buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_center {bterm dbu} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Buffer every input port that still meets logic directly
# The flow's port buffering skips inputs under case analysis in the functional constraints (scan_clk, scan_in),
# which switch in scan shift, so these get their buffer here, at the pin.
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [port_center $bterm $dbu] \
        -buffer_name port_buf_$name -net_name port_net_$name
    incr buffered
}

# Buffer every output port driven straight from logic
# The scan outputs are gated by scan_en after the flow's port buffering ran.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {![llength $drivers] || [is_buffer [lindex $drivers 0]]} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [port_center $bterm $dbu] \
        -buffer_name port_buf_$name -net_name port_net_$name
    incr buffered
}
puts "Port buffers: $buffered ports buffered"
