# ---------------------------------------------------------------------
# pre_global_route_slice.tcl  Global routes that go on with overflow
# ---------------------------------------------------------------------

# The global router gives the grid cells that the keep-out's M1 to M4
# blockage covers in part no capacity on M4, and about ten tracks of
# overflow stay there (run r08). The detailed router sees the blockage's
# true edge. Every global route of the stage, the incremental one after
# repair too, therefore goes on with that overflow, and the detailed
# route's violation count is the judge.
rename global_route pge_global_route
proc global_route {args} {
    pge_global_route -allow_congestion {*}$args
}
