# Global routing layers and capacity of the strip

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every bus along the strip runs on the horizontal layers of the two bands. At the
# platform's 0.25 on every layer, the south band's merge leaves and read-back stages
# overflowed by 71 in 49 gcells, so the horizontal layers keep more of their tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
