# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate every layer for global routing, by 0.3 in the tiles, which left
# detailed routing a third of the time on this kit. The top takes less,
# because its channels and north band have no other room.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
