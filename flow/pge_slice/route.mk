# ---------------------------------------------------------------------
# route.mk  Slice routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk and passed to the routing stage alone, so that a
# change here reruns routing and not the stages before it.

# The global router gives the grid cells that the keep-out's M1 to M4
# blockage only partly covers no M4 capacity, and 10 tracks of overflow
# remained there after 30 iterations (run r08, 47% usage overall). The
# detailed router sees the blockage's true edge, so the route goes on.
pge_slice_ROUTE_SETTINGS := \
    GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion'
