# After floorplan

source [file join $::env(FLOW_SCRIPTS) keepout.tcl]
source [file join $::env(FLOW_SCRIPTS) scan_replace.tcl]
