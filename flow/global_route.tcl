# Routing layers for global route

# Reserve more of the lower layers
# Metal2 and Metal3 carry the pin access, and a crowded Metal2 slows detailed
# routing far more than the detours that these reserves cost.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route clock nets on Metal4 and Metal5
# Their resistance is a quarter of Metal2's and under half of Metal3's, and
# the tree was balanced with wire values for these layers.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
