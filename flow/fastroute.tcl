# Routing layers

# Keep signals off TopMetal1 and TopMetal2, and clocks on Metal4 and Metal5
# TopMetal1 carries the block's supply straps and TopMetal2 is the chip's. Signal wires on TopMetal1
# left spacing violations that detailed routing did not clear. The tree builder estimates clock wires
# on Metal4 and Metal5 (flow/parasitics.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Reserve capacity on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
