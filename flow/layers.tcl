# Routing layers, read by every stage once tracks exist

# Signals stay on Metal2 to Metal5 and pins on Metal1. Metal2 and Metal3 are derated more because they carry the
# cells' pin access and the macros' pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
