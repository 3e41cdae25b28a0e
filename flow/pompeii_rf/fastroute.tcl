# Over the partitions M7 is the top's only routing layer, and it carries the results to the
# band and the north row's results and operands. It keeps 90% of its tracks, the other layers
# the platform's 75%.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
