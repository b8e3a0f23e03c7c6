# ---------------------------------------------------------------------
# pre_drt_slice.tcl  Slice hook ahead of the detailed route
# ---------------------------------------------------------------------

# The keep-out's M1-M4 obstruction is widened to the global router's
# 0.570 um cells for the global route (keepout.tcl), 0.34 um west and
# 0.49 um south of the keep-out itself. The global router still puts M2
# to M4 guides in the first cell inside that edge, and in runs r15 and r17
# every leftover violation of the detailed route (5 and 19) was a wire
# that came down from M5 in that cell and met the obstruction's edge.
# The detailed router gets the obstruction at the keep-out's own edge,
# which leaves that 0.34 um strip, inside the cells' 1 um halo, to turn
# in. The keep-out itself stays closed on M1 to M4.
source $::env(PGE_FLOW_DIR)/floorplan.tcl
source $::env(PGE_SCRIPTS)/keepout.tcl
pge_keepout_to_own_edge [list $slice_keepout_x_lo $slice_keepout_y_lo $slice_keepout_x_hi $slice_keepout_y_hi]
