# ---------------------------------------------------------------------
# slice_pins.tcl  Slice pins on the local east edge
# ---------------------------------------------------------------------

# Every signal goes to or comes from the spine, so all pins sit on the
# local east edge, on M4 tracks, below the keep-out corner. The groups run
# from south to north in the order of the logic behind them: responses
# beside the staging buffer, then payloads, requests, clock and test, and
# the pair and window ports nearest the bucket writer. Run r13 put the
# payloads first, opposite the staging SRAM's read data, to keep the two
# flows from crossing the strip beside it; the placer then moved the
# request, coalescer and drainer logic by 18 to 23 um, spread the
# coalescer over both sides of bucket SRAM 3, and the global route did not
# converge (1,371 overflow on the placed database, 126 with this order,
# run r14).

source $::env(PGE_FLOW_DIR)/floorplan.tcl
source $::env(PGE_SCRIPTS)/pins.tcl

set block [ord::get_db_block]

set pin_groups {
    {resp_data* resp_slot* resp_last resp_error resp_valid}
    {pay_data* pay_slot* pay_valid* pay_credit*}
    {req_line* req_slot* req_valid req_credit}
    {scan_in* scan_out* scan_en test_mode clk rst_n bist_start bist_done bist_fail}
    {drain_done drain_half retired*}
    {pair_row_id* pair_slot* pair_bucket* pair_valid*}
    {close_base* close_window* close_valid}
}

# =====================================================================
# Ports by group
# =====================================================================

set groups {}
set pin_count 0
foreach patterns $pin_groups {
    set names [ordered_ports $block $patterns]
    lappend groups $names
    incr pin_count [llength $names]
}

set signal_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr signal_count
    }
}
if {$pin_count != $signal_count} {
    error "slice_pins: $pin_count of $signal_count ports are in a pin group"
}

# =====================================================================
# Tracks along the edge
# =====================================================================

# From the core's lower edge to one track below the keep-out's halo
set tracks [tracks_between M4 $slice_margin \
    [expr {$slice_keepout_y_lo - $keepout_halo - $m4_pitch}]]

# Two tracks a pin at least, and what is left goes into the gaps between
# groups
set pin_pitch [expr {[llength $tracks] / $pin_count}]
if {$pin_pitch < 2} {
    error "slice_pins: $pin_count pins need [expr {2 * $pin_count}] M4 tracks, the edge has [llength $tracks]"
}
set group_gap [expr {([llength $tracks] - $pin_pitch * $pin_count) / ([llength $groups] - 1)}]

# =====================================================================
# Placement
# =====================================================================

set first 0
foreach names $groups {
    set last [expr {$first + $pin_pitch * [llength $names] - 1}]
    place_edge_pins $names M4 east [lrange $tracks $first $last]
    set first [expr {$last + 1 + $group_gap}]
}
