set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 is left mostly to pin access, and crowding Metal2 slows the
# detailed router, so the lower layers give up more of their capacity.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
