# ---------------------------------------------------------------------
# place.mk  Top placement settings
# ---------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PGE_SCRIPTS)/post_global_place.tcl

# Repeaters on nets that cross a slice land over it, tens of microns from
# the nearest row and beyond the detailed placer's stock reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
