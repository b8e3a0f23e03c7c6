# ---------------------------------------------------------------------
# route.mk  Slice routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk and passed to the routing stage alone, so that a
# change here reruns routing and not the stages before it.
#
# The repair at the global route added 756 hold buffers, and the
# incremental route after it then ripped up congested nets for over 30
# minutes without an end (run r11). The repair there is skipped, and the
# timing left after routing is repaired on the routed database.
pge_slice_ROUTE_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_slice.tcl \
    SKIP_INCREMENTAL_REPAIR=1
