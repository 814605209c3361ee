# Global route set-up

# Route signals to M7 and clocks on M5 and M6
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CLOCK_LAYERS)

# Derate the layers by what the congestion map showed
# The overflow sat on the horizontal layers at the macros' pin edges, M6 most (54 of 78 edges at a flat 0.25) and M4
# next, while M5 and M7 were a fifth used. Those get less derating, and M2 and M3 keep room for pin access. The
# settings are made here and not at the floorplan, because the placer would read them as well.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

# Load both modes so that repair after global route keeps scan shift hold too
source $::env(FLOW_SCRIPTS)/modes.tcl
