# Routing layers

# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid and TopMetal2
# belongs to the chip.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of the lower layers, where pin access crowds Metal2
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
