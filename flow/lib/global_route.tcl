# Set here rather than at the floorplan, where the placer would read them too.
# M2 and M3 carry the cells' pins and their escapes, so they keep more in
# reserve than the layers above.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.1
