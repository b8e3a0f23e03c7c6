# ---------------------------------------------------------------------
# top_floorplan.tcl  Top keep-out and scan flop swap
# ---------------------------------------------------------------------

source $::env(PGE_FLOW_DIR)/floorplan.tcl
source $::env(PGE_SCRIPTS)/keepout.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =====================================================================
# Rows at the die edge
# =====================================================================

# The core is the die, so that the slices sit inside it at the corners.
# The rows along the north and south edges go, because their outer
# followpin would lie half outside the die.
set edge_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($top_row_margin * $dbu)
        || [$box yMax] > round(($die_height - $top_row_margin) * $dbu)} {
        odb::dbRow_destroy $row
        incr edge_rows
    }
}
puts "top_floorplan: $edge_rows rows at the north and south edges removed"

# =====================================================================
# Keep-out
# =====================================================================

# The slices block their own part. The top blocks what falls in the spine
# and the channel, with the halo kept off the slices.
set spine   [list $slice_width 0.0 [expr {$slice_width + $spine_width}] $die_height]
set channel [list 0.0 $slice_height $die_width [expr {$slice_height + $channel_width}]]

set blocked 0
foreach region [list $spine $channel] {
    lassign $region region_x_lo region_y_lo region_x_hi region_y_hi
    set x_lo [expr {max($keepout_x_lo, $region_x_lo)}]
    set y_lo [expr {max($keepout_y_lo, $region_y_lo)}]
    set x_hi [expr {min($keepout_x_hi, $region_x_hi)}]
    set y_hi [expr {min($keepout_y_hi, $region_y_hi)}]
    if {$x_hi > $x_lo && $y_hi > $y_lo} {
        block_keepout [list $x_lo $y_lo $x_hi $y_hi] $keepout_halo $region
        incr blocked
    }
}
if {!$blocked} {
    error "top_floorplan: the keep-out lies inside the slices alone, so the parameters are stale"
}

# =====================================================================
# Scan flops
# =====================================================================

if {$::env(PGE_SCAN)} {
    source $::env(PGE_FLOW_DIR)/scan/scan_swap.tcl
} else {
    puts "top_floorplan: SCAN=0, flops are left without scan"
}
