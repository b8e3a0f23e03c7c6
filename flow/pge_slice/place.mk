# ---------------------------------------------------------------------
# place.mk  Slice placement settings
# ---------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PGE_SCRIPTS)/post_global_place.tcl
