# After global placement

source [file join $::env(FLOW_SCRIPTS) keepout_clear.tcl]
source [file join $::env(FLOW_SCRIPTS) place_checks.tcl]
