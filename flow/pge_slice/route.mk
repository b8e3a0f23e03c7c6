# ---------------------------------------------------------------------
# route.mk  Slice routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk and passed to the routing stage alone, so that a
# change here reruns routing and not the stages before it. The overflow
# at the keep-out's edge stays the same after ten iterations as after
# thirty (run r08), so ten are run.
pge_slice_ROUTE_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_slice.tcl \
    GLOBAL_ROUTE_ARGS='-congestion_iterations 10 -congestion_report_iter_step 5 -verbose'
