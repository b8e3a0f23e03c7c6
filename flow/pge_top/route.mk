# ---------------------------------------------------------------------
# route.mk  Top routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk and passed to the routing stage alone, so that a
# change here reruns routing and not the stages before it.
#
# As in the slice (run r11), the repair at the global route is skipped and
# the timing left after routing is repaired on the routed database.
pge_top_ROUTE_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_top.tcl \
    SKIP_INCREMENTAL_REPAIR=1
