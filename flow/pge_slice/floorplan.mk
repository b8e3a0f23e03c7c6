# ---------------------------------------------------------------------
# floorplan.mk  Slice floorplan and power grid settings
# ---------------------------------------------------------------------

export DIE_AREA            = $(shell tclsh $(PGE_SCRIPTS)/outline.tcl pge_slice die)
export CORE_AREA           = $(shell tclsh $(PGE_SCRIPTS)/outline.tcl pge_slice core)

export FOOTPRINT_TCL       = $(PGE_SCRIPTS)/slice_pins.tcl
export POST_FLOORPLAN_TCL  = $(PGE_SCRIPTS)/slice_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PGE_SCRIPTS)/slice_macros.tcl
export PDN_TCL             = $(PGE_SCRIPTS)/slice_pdn.tcl

export PGE_HALO            = $(shell tclsh $(PGE_SCRIPTS)/outline.tcl pge_slice halo)
export MACRO_PLACE_HALO    = $(PGE_HALO) $(PGE_HALO)
export MACRO_ROWS_HALO_X   = $(PGE_HALO)
export MACRO_ROWS_HALO_Y   = $(PGE_HALO)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
