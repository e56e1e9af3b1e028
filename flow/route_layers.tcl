# Routing layers

# Signal layers and capacity
# Metal2 and Metal3 carry the pin access, so less of them is promised to global routing, which keeps detailed routing short.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
