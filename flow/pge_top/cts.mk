# ---------------------------------------------------------------------
# cts.mk  Top clock tree and repair settings
# ---------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PGE_SCRIPTS)/pre_cts_top.tcl
export POST_CTS_TCL           = $(PGE_SCRIPTS)/post_cts_top.tcl
export HOLD_SLACK_MARGIN      = 10

# As in the slice (cts.mk there), from the fit of run r12's routes: nine in
# ten of the 200 worst top endpoints read up to 90 ps better after the fit
# than their extracted routes.
export SETUP_SLACK_MARGIN     = 90
