# ---------------------------------------------------------------------
# place.mk  Top placement settings
# ---------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PGE_SCRIPTS)/post_global_place.tcl

# Repeaters on nets that cross a slice land over it, tens of microns from
# the nearest row and beyond the detailed placer's stock reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# The placer's congestion estimate counts the slices' M1 to M6 blockage
# over most of the die, reads 82% of its tiles as overflowed and inflates
# the top's cells by 60% until the solve diverges (GPL-0305, run r09).
# Congestion is judged by the global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
