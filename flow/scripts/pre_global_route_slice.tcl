# ---------------------------------------------------------------------
# pre_global_route_slice.tcl  Global routing layers and adjustment
# ---------------------------------------------------------------------

# The platform reserves 25% of every layer at the floorplan, and this
# hook sets the share again before the global route. With it, ten tracks of
# overflow stayed at the keep-out's edge, where the M1 to M4 blockage
# covers a grid cell in part, and the router asked for 22% (GRT-0704,
# run r08). The slice uses 47% of its resources on average.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
