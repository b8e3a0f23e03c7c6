# ---------------------------------------------------------------------
# cts.mk  Slice clock tree and repair settings
# ---------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PGE_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(PGE_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Left to itself the tree builder took BUFx24 for 643 of its buffers (run
# r12). Behind the 126 single-drive clock gates their input load slowed the
# edge to 110 ps at the typical corner on the waiting-pair queue, against
# the 60 ps limit. Smaller buffers keep each gate's load light.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Placement and the tree estimate wires from wire_rc.tcl. After that fit,
# nine in ten of the 200 worst endpoints of run r12 still read up to 81 ps
# better than their extracted routes, so repair here aims 80 ps past zero.
# The global route's repair, on its own wire estimate, uses less
# (route.mk).
export SETUP_SLACK_MARGIN     = 80
