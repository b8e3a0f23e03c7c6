# ---------------------------------------------------------------------
# config.mk  ORFS settings of the slice partition
# ---------------------------------------------------------------------

# PGE_ROOT, PGE_SLICE_RTL, PGE_SCAN and the stage's DONT_USE_CELLS come
# from flow/flow.mk on the command line. The settings of each stage are in
# a file of their own, so that a change reruns that stage and the later
# ones only.

export PLATFORM         = asap7
export DESIGN_NAME      = pge_slice
export DESIGN_NICKNAME  = pge_slice

export PGE_FLOW_DIR     = $(PGE_ROOT)/flow
export PGE_SCRIPTS      = $(PGE_FLOW_DIR)/scripts

# =====================================================================
# Libraries and macros
# =====================================================================

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

export PGE_MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export PGE_MACRO_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS  = $(PGE_MACRO_LEFS)
export ADDITIONAL_LIBS  = $(PGE_MACRO_LIBS)

# The macros have a typical view only, so it stands in both corners.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PGE_MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PGE_MACRO_LIBS)
# The typical view serves the top-level power and IR runs
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PGE_MACRO_LIBS)

# Signal wires are estimated from the routes of run r12 (wire_rc.tcl).
export LAYER_PARASITICS_FILE = $(PGE_SCRIPTS)/wire_rc.tcl

# =====================================================================
# Stages
# =====================================================================

include $(PGE_FLOW_DIR)/pge_slice/synth.mk
include $(PGE_FLOW_DIR)/pge_slice/floorplan.mk
include $(PGE_FLOW_DIR)/pge_slice/place.mk
include $(PGE_FLOW_DIR)/pge_slice/cts.mk
