# ---------------------------------------------------------------------
# global_route_common.tcl  Global-route settings of both levels
# ---------------------------------------------------------------------

# Sourced by pre_global_route_slice.tcl and pre_global_route_top.tcl,
# inside the flow's global-route step, before the first route.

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

# The flow's repair after the global route runs setup and hold repair in
# one call. It is split here so that the hold repair alone may take the
# delay cells (hold_cells.tcl), as after the tree.
source $::env(PGE_SCRIPTS)/hold_cells.tcl
if {[info commands ::pge_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::pge_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {[llength $args]} {
            return [uplevel 1 [list ::pge_repair_timing_helper {*}$args]]
        }
        ::pge_repair_timing_helper -setup
        pge_repair_hold
    }
}
