# ROUTING RESOURCES
# Metal2 carries most pin access and is derated most. Metal5 is the only
# signal layer over the SRAMs and keeps nearly all of its tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
