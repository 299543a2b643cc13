# dpa_top global routing layers

# Set the routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve capacity by layer
# M6 is the only horizontal layer over the tiles, and about 660 of its 1,090 tracks over a tile
# row are needed, so its adjustment stays low.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
