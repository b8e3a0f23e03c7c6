# ---------------------------------------------------------------------
# cts.mk  Top clock tree and repair settings
# ---------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PGE_SCRIPTS)/pre_cts_top.tcl
export POST_CTS_TCL           = $(PGE_SCRIPTS)/post_cts_top.tcl
export HOLD_SLACK_MARGIN      = 10
