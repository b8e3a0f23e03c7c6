# ---------------------------------------------------------------------
# top_synth.tcl  Top synthesis step on the slice black box
# ---------------------------------------------------------------------

# The slice instances carry the default WAIT_DEPTH as a cell parameter,
# which the netlist reader of the later stages rejects on a hardened
# block, so it is removed.
setparam -unset WAIT_DEPTH t:pge_slice
