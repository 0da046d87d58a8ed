# Routing layers

# Keep TopMetal2 free for the chip, and clocks on Metal4 and above
# The tree builder estimates clock wires on Metal4 and Metal5 (flow/parasitics.tcl). TopMetal1 is
# open to both, because it is the only layer on which a wire can cross an SRAM upright.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Reserve capacity on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Keep every TopMetal1 track
# A global routing cell holds one or two TopMetal1 tracks, and a reduction of 15% rounded them away:
# the router then used 0.8% of the layer and sent the frame store's nets round the SRAMs, 1.3 mm for a
# 0.3 mm hop (run r07). With the tracks kept it used 6.8%, and setup met at global route.
set_global_routing_layer_adjustment TopMetal1 0.0
