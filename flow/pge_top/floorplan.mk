# ---------------------------------------------------------------------
# floorplan.mk  Top floorplan and power grid settings
# ---------------------------------------------------------------------

export DIE_AREA            = $(shell tclsh $(PGE_SCRIPTS)/outline.tcl pge_top die)
export CORE_AREA           = $(shell tclsh $(PGE_SCRIPTS)/outline.tcl pge_top core)

export FOOTPRINT_TCL       = $(PGE_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL  = $(PGE_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PGE_SCRIPTS)/top_macros.tcl
export PDN_TCL             = $(PGE_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(PGE_SCRIPTS)/top_bump_pins.tcl

export PGE_HALO            = $(shell tclsh $(PGE_SCRIPTS)/outline.tcl pge_top halo)
export MACRO_PLACE_HALO    = $(PGE_HALO) $(PGE_HALO)
export MACRO_ROWS_HALO_X   = $(PGE_HALO)
export MACRO_ROWS_HALO_Y   = $(PGE_HALO)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
