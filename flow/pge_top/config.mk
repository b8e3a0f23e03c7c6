# ---------------------------------------------------------------------
# config.mk  ORFS settings of the top level
# ---------------------------------------------------------------------

# PGE_ROOT, PGE_TOP_RTL, PGE_SCAN and the stage's DONT_USE_CELLS come
# from flow/flow.mk on the command line. The settings of each stage are in
# a file of their own, so that a change reruns that stage and the later
# ones only.

export PLATFORM         = asap7
export DESIGN_NAME      = pge_top
export DESIGN_NICKNAME  = pge_top

export PGE_FLOW_DIR     = $(PGE_ROOT)/flow
export PGE_SCRIPTS      = $(PGE_FLOW_DIR)/scripts
export PGE_SLICE_VIEWS  = $(PGE_ROOT)/build/flow/pge_slice/views

# =====================================================================
# Libraries, macros and the hardened slice
# =====================================================================

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

export PGE_MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export PGE_MACRO_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS  = $(PGE_MACRO_LEFS) $(PGE_SLICE_VIEWS)/pge_slice.lef

# The slice's own macros are read by synthesis too, because the slice
# sources are parsed even though the slice stays a black box.
export ADDITIONAL_LIBS  = $(PGE_MACRO_LIBS) \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The register file has a typical view only, so it stands in both
# corners. Each slice view was written in a session of its own corner.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PGE_MACRO_LIBS) $(PGE_SLICE_VIEWS)/pge_slice_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PGE_MACRO_LIBS) $(PGE_SLICE_VIEWS)/pge_slice_fast.lib

# The register file has no layout.
export GDS_ALLOW_EMPTY  = fake.*

# Signal wires are estimated from the routes of run r12 (wire_rc.tcl).
export LAYER_PARASITICS_FILE = $(PGE_SCRIPTS)/wire_rc.tcl

# =====================================================================
# Stages
# =====================================================================

include $(PGE_FLOW_DIR)/pge_top/synth.mk
include $(PGE_FLOW_DIR)/pge_top/floorplan.mk
include $(PGE_FLOW_DIR)/pge_top/place.mk
include $(PGE_FLOW_DIR)/pge_top/cts.mk
include $(PGE_FLOW_DIR)/pge_top/final.mk
