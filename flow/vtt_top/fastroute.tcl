# The north channel's horizontal tracks bind. At 0.3 on Metal3 and 0.1 above, 1,749 global cells overflowed after
# the tree, most where the channel meets the central region. At 0.15 on Metal3 and 0.05 above, 165 were left (run
# top-grt-5). On the band floorplan at 42% those settings sent band nets through a channel and the south strip and
# back. A first global route from the clock-tree database of run top-route-4 took 56 nets of the band below it, and 5
# were left after three repair rounds, with slews up to 6.8 ns. The band's east-west tracks are Metal3 and Metal5, and
# at 0.10 on Metal3 and none above, the same route took none below the band, with setup -0.81 ns against -12.09 ns
# before repair.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
