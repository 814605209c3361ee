# Global route set-up

# Load both modes so that repair after global route keeps scan shift hold too
source $::env(FLOW_SCRIPTS)/modes.tcl
