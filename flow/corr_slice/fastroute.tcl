# ROUTING LAYERS
# The slice routes Metal2 to Metal5 and keeps TopMetal1 for its grid. Metal2
# is the most crowded layer next to the pins, so it keeps the most room.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
