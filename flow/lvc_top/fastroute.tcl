# lvc_top global routing layers

# Derate the pin layers M2 and M3 by half and M4 to M7 by 0.25. Above M3 the top has few
# pins, and M6 and M7 over the slices carry only the top's own wires. At 0.3 the route
# after the tree kept 14 overflows on M5 to M7 after 30 iterations, at the report pins on
# the east edge of slice 4, with M5 to M7 at most 42% used.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the clock on M4 to M7, of lower resistance than the pin layers, because the trunk
# to the far slices spends most of the insertion budget
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
