# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep some room on the crowded lower layers
# Cell pins crowd Metal2 and Metal3, where detailed routing spends most of its
# time. Every wire between the two bands passes the repeater channel, though,
# so the reserve stays smaller than on a block without macros: 0.65 and 0.5
# here tripled the tracks over capacity in the channel.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
