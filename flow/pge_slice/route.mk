# ---------------------------------------------------------------------
# route.mk  Slice routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk and passed to the routing stage alone, so that a
# change here reruns routing and not the stages before it.
pge_slice_ROUTE_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_slice.tcl
