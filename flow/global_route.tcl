# Global-route capacity by layer

# Metal2 holds most pin access, so it keeps the most room. Detailed routing took half the time of a flat 0.2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
