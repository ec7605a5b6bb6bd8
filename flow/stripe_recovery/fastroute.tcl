set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree is built and balanced on M5's resistance. Given M2 as well, the
# global router put every clock net on M2 and M3, at up to 2.4 times that, and
# the far branches of the tree, which run about 250 um, arrived 30 to 55 ps
# later against the mean register at SS than the tree had balanced them.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 and M3 carry the cells' pins and their escapes in the channels. Over the
# partitions only M7 is free, and the buses of page channels 0 and 3 cross
# rows 2 and 4 on it, so M7 keeps little in reserve.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.05
