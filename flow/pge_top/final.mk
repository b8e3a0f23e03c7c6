# ---------------------------------------------------------------------
# final.mk  Top final report settings
# ---------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PGE_SCRIPTS)/final_rc.tcl
