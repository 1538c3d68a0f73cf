# cr_top global routing layers

# Reserve less of each layer than the platform's 0.25. The broadcast buses
# run along the strip under the slices, where the first route overflowed by
# one or two tracks in most congested cells.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
