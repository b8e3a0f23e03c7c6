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

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree gives its clock nets double spacing. With overflow left, the
# global router gives up that rule one clock net at a time and runs 30
# more iterations for each, with or without -allow_congestion (run r14:
# three rounds in 25 minutes, then another after a restart), so the rule
# is taken off every net here, and clock nets route at normal spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "pre_global_route: non-default rule taken off $ndr_nets nets"

# With overflow allowed at the first route, the flow's incremental routes
# after its repairs stop on the overflow that is already there (GRT-0116
# at the route after repair_design, run r14), since the flow passes them
# no -allow_congestion. They get it here, only when the first route has
# it.
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]
    && [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0
    && [info commands ::pge_global_route] eq ""} {
    rename ::global_route ::pge_global_route
    proc ::global_route {args} {
        if {[lsearch -exact $args -end_incremental] >= 0
            && [lsearch -exact $args -allow_congestion] < 0} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::pge_global_route {*}$args]
    }
}
