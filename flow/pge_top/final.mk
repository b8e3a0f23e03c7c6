# ---------------------------------------------------------------------
# final.mk  Top final report settings
# ---------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PGE_SCRIPTS)/final_rc.tcl

# The slice's layout goes into the top's GDS merge
export ADDITIONAL_GDS = $(PGE_ROOT)/build/flow/pge_slice/results/asap7/pge_slice/base/6_final.gds
