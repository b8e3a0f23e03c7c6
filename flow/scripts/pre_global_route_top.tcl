# ---------------------------------------------------------------------
# pre_global_route_top.tcl  Global routing layers and adjustment
# ---------------------------------------------------------------------

# The platform reserves 25% of every layer at the floorplan, and this
# hook sets the share again before the global route. A trial route of the r10
# placement left 98 tracks of overflow around the spine's middle, where the
# slices' pair pins, the channel and the bank pins meet, with 41% of the
# resources used on average; 20% is reserved here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
