# ---------------------------------------------------------------------
# pre_global_route_top.tcl  Channel repeaters and global routing layers
# ---------------------------------------------------------------------

source $::env(PGE_FLOW_DIR)/floorplan.tcl

set block [ord::get_db_block]

# =====================================================================
# Repeaters on long nets
# =====================================================================

# The registered buses between the distributor, the output stage and the
# slice ports run 150 to 250 um along the channel. The stock repair at
# placement only fixes slew and capacitance on the placement estimate and
# left them unbuffered (run r12), so every net is cut to the length below
# before it is routed. New repeaters over a slice have no row beneath
# them and are moved to the nearest row in the channel or spine.
set max_wire_length 100
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -verbose
detailed_placement -max_displacement {2000 400}
global_connect
check_placement

# =====================================================================
# Layers and reserve
# =====================================================================

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform reserves 25% of every layer at the floorplan, and the
# shares are set again here. M2 and M3 keep more for the pin access of
# the rows.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# =====================================================================
# Channel
# =====================================================================

# The slices block M1 to M6, so the channel is the only east-west path
# below M8. Its M2 and M3 are kept for the local wiring of the rows in it,
# which pushes the buses to the west edge, the slice ports and the east
# edge onto M4 and M6, and their spine crossings onto M5 and M7.
# The region stops one row short of the slice edges and of the die edges,
# because the router's reduction underflows on the boundary gcells, where
# the slices leave M3 no capacity, and turns them into free tracks.
set inset        [expr {4 * $row_height}]
set channel_y_lo [expr {$slice_height + $inset}]
set channel_y_hi [expr {$slice_height + $channel_width - $inset}]
set spine_x_lo   [expr {$slice_width - $inset}]
set spine_x_hi   [expr {$slice_width + $spine_width + $inset}]
foreach {x_lo x_hi} [list $inset $spine_x_lo $spine_x_hi [expr {$die_width - $inset}]] {
    foreach layer {M2 M3} {
        set_global_routing_region_adjustment \
            [list $x_lo $channel_y_lo $x_hi $channel_y_hi] -layer $layer -adjustment 0.50
    }
}
