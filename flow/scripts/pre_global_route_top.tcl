# ---------------------------------------------------------------------
# pre_global_route_top.tcl  Global routing layers and adjustment
# ---------------------------------------------------------------------

# The platform reserves 25% of every layer at the floorplan, and this
# hook sets the share again before the global route. A trial route of the r10
# placement left 98 tracks of overflow around the spine's middle, where the
# slices' pair pins, the channel and the bank pins meet, with 41% of the
# resources used on average; 20% is reserved here.
#
# From run r15, M5 and M7 keep 10%. Trial routes of run r14's tree
# database with the clock nets' spacing rule taken off left 206 overflow
# at a flat 20%, vertical, in the spine beside and north of the window
# banks, and 32 with M5 and M7 at 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clock nets' spacing rule, the incremental routes' overflow and the
# hold repair's delay cells are set in global_route_common.tcl.
source $::env(PGE_SCRIPTS)/global_route_common.tcl
