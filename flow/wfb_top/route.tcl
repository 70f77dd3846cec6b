# GLOBAL ROUTING
# M7 carries the strip's long wires above the slices, so it keeps more of
# its tracks than the crowded lower layers around the top region.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
