# ---------------------------------------------------------------------
# pre_global_route_slice.tcl  Global routing layers and adjustment
# ---------------------------------------------------------------------

# A flat 0.20 on M2 to M5 (run r12) left M2 and M3 crowded against the
# port wall and the staging SRAM's pins, where the detailed route left most
# of its violations. The lower layers keep more in reserve for the
# detailed router's pin access, and M4 and M5 take the long wires. In a
# trial global route on the r11 placement this lowered M2 demand by 19%
# and M3 by 10%, without overflow.
#
# From run r14, M2 keeps 0.25: at 0.35 the tree database's global route
# left horizontal overflow along the keep-out's west and north sides,
# where north-south nets detour over the keep-out on M5 and step into its
# blocked cells (180 cells after 25 iterations); at 0.25, 10 cells with
# 16 overflow in a trial on the same database.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05

# The north margin, which faces the top's channel, is blocked to the
# routes (route_guards.tcl). The eco stage reads this file for the layers
# and reserve alone, on a database that holds the obstructions already.
if {![info exists ::pge_eco_stage]} {
    source $::env(PGE_SCRIPTS)/route_guards.tcl
    pge_block_margins {M1 M2 M3 M4 M5} north
}

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clock nets' spacing rule, the incremental routes' overflow and the
# hold repair's delay cells are set in global_route_common.tcl.
source $::env(PGE_SCRIPTS)/global_route_common.tcl
