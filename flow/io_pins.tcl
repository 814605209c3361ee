# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set keepout_edge 20.0
set keepout_clearance 1.0

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 20 "No port matches $patterns."
    }
    return $names
}

# West edge
set_io_pin_constraint -pin_names [ports_like {cxl_* clk_core rst_core_n}] -region left:*

# East edge, above the keep-out
set east_start [expr {$keepout_edge + $keepout_clearance}]
set_io_pin_constraint -pin_names [ports_like {mem_* clk_mem rst_mem_n}] -region right:$east_start-*

# North edge
set_io_pin_constraint -pin_names [ports_like {apb_* pclk irq}] -region top:*

# South edge, west of the keep-out
set south_end [expr {$die_width - $keepout_edge - $keepout_clearance}]
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] -region bottom:0-$south_end
