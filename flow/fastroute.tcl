# Metal1 holds the cells' pins and rails and is left to pin access, which the
# detailed router reaches from the guides on Metal2 and above. Crowding Metal2
# slows the detailed router, so it gives up more of its capacity than the
# layers above it.
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
