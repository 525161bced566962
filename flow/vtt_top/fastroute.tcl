# The north channel's horizontal tracks bind. At 0.3 on Metal3 and 0.1 above, 1,749 global cells overflowed after
# the tree, most where the channel meets the central region; 0.15 on Metal3 and 0.05 above left 165 (run top-grt-5).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
