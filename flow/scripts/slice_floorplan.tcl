# ---------------------------------------------------------------------
# slice_floorplan.tcl  Slice keep-out and scan flop swap
# ---------------------------------------------------------------------

source $::env(PGE_FLOW_DIR)/floorplan.tcl

source $::env(PGE_SCRIPTS)/keepout.tcl

# =====================================================================
# Keep-out corner
# =====================================================================

# Every copy blocks the same corner of its local frame.
block_keepout [list $slice_keepout_x_lo $slice_keepout_y_lo $slice_keepout_x_hi $slice_keepout_y_hi] \
    $keepout_halo

# =====================================================================
# Scan flops
# =====================================================================

if {$::env(PGE_SCAN)} {
    source $::env(PGE_FLOW_DIR)/scan/scan_swap.tcl
} else {
    puts "slice_floorplan: SCAN=0, flops are left without scan"
}
