# ---------------------------------------------------------------------
# top_pins.tcl  Top pins by side
# ---------------------------------------------------------------------

# The pair stream enters at the west end of the channel and the payload
# stream leaves at its east end, on M4. The AXI master and the clock sit
# on the north edge of the spine and the test, BIST, status and reset
# ports on its south edge, on M5 tracks clear of the spine's M5 straps.

source $::env(PGE_FLOW_DIR)/floorplan.tcl
source $::env(PGE_SCRIPTS)/top_grid.tcl
source $::env(PGE_SCRIPTS)/pins.tcl

set block [ord::get_db_block]

set west_ports  {pair_valid pair_ready pair_cfg pair_keep* pair_data*}
set east_ports  {payload_valid payload_ready payload_keep* payload_data*}
set north_ports {axi_ar* clk axi_r*}
set south_ports {rst_n test_mode scan_en scan_in* scan_out* bist_start bist_done bist_fail status_error}

# =====================================================================
# Channel ends
# =====================================================================

set channel_lo [expr {$slice_height + $m4_pitch}]
set channel_hi [expr {$slice_height + $channel_width - $m4_pitch}]
place_edge_pins [ordered_ports $block $west_ports] M4 west [tracks_between M4 $channel_lo $channel_hi]
place_edge_pins [ordered_ports $block $east_ports] M4 east [tracks_between M4 $channel_lo $channel_hi]

# =====================================================================
# Spine ends
# =====================================================================

# M5 tracks at least 0.1 um clear of each strap pair. pdngen's offset is
# the centre of a pair's first strap.
set spine_lo [expr {$slice_width + 1.0}]
set spine_hi [expr {$slice_width + $spine_width - 1.0}]
set pair_width [expr {2 * $top_m5_width + $top_m5_spacing}]
set spine_tracks {}
foreach x [tracks_between M5 $spine_lo $spine_hi] {
    set phase [expr {fmod($x - $top_m5_offset + $top_m5_width / 2.0, $top_m5_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $top_m5_pitch}]
    }
    if {$phase > $pair_width + 0.1 && $phase < $top_m5_pitch - 0.1} {
        lappend spine_tracks $x
    }
}

# Three tracks a pin at most keeps the AXI pins near the middle
set north_names [ordered_ports $block $north_ports]
set spare [expr {[llength $spine_tracks] - 3 * [llength $north_names]}]
if {$spare > 0} {
    set spine_tracks_north [lrange $spine_tracks [expr {$spare / 2}] end-[expr {$spare - $spare / 2}]]
} else {
    set spine_tracks_north $spine_tracks
}
place_edge_pins $north_names M5 north $spine_tracks_north
place_edge_pins [ordered_ports $block $south_ports] M5 south $spine_tracks

# =====================================================================
# Coverage
# =====================================================================

set placed 0
set signal_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr signal_count
    if {[llength [$bterm getBPins]]} {
        incr placed
    }
}
if {$placed != $signal_count} {
    error "top_pins: [expr {$signal_count - $placed}] ports belong to no side"
}
