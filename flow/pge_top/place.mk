# ---------------------------------------------------------------------
# place.mk  Top placement settings
# ---------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PGE_SCRIPTS)/post_global_place.tcl
