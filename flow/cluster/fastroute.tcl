# Cluster global routing layers
#
# The platform holds back a quarter of every layer's tracks. In the spine, 35
# rows between engines that block M1 to M5, that left global routing 1,128
# gcells of overflow, about 470 of them at the spine's west end beside the
# dispatcher. Holding back 15% gives the router those tracks and leaves the
# rest of the margin to detailed routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
