set_global_routing_layer_adjustment M2-M5 0.25

# M6 and M7 have few cell pins and wide pitches.
set_global_routing_layer_adjustment M6-M7 0.1

# Clock nets stay on M5 and up, which the tree's wire estimate assumes.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
