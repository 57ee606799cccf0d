set_global_routing_layer_adjustment M2-M5 0.25

# M6 is the only horizontal layer over the register file rows, and the output register nets from the west cross the
# south row on it to reach the issue ports on the east edge, so M6 and M7 keep a smaller reserve for the router
set_global_routing_layer_adjustment M6-M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
