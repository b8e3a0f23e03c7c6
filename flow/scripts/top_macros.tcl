# ---------------------------------------------------------------------
# top_macros.tcl  Slice and reorder bank placement at the top
# ---------------------------------------------------------------------

# The slices go to the die corners, mirrored so that each has its local
# east edge on the spine and its local north edge on the channel. The
# eight reorder banks stand in two columns at mid-die, pins facing the
# crossbar between the columns, split by the channel. The east column
# keeps clear of the keep-out, and the west column mirrors its distance
# from the spine edge.

source $::env(PGE_FLOW_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {block master_name count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "top_macros: expected $count instances of $master_name, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

proc snap_down {value pitch} {
    return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

proc snap_up {value pitch} {
    return [format %.3f [expr {ceil($value / $pitch - 1e-6) * $pitch}]]
}

proc place_and_check {block name xy orient} {
    place_macro -macro_name $name -location $xy -orientation $orient
    set inst [$block findInst $name]
    set dbu [$block getDbUnitsPerMicron]
    set placed [lmap value [$inst getLocation] {format %.3f [expr {$value / double($dbu)}]}]
    puts [format "top_macros: %-44s %-20s at %8.3f %8.3f %s" $name \
        [[$inst getMaster] getName] {*}$placed [$inst getOrient]]
    foreach want $xy got $placed {
        if {abs($want - $got) > 0.0005} {
            error "top_macros: $name went to $placed, not $xy, so the floorplan parameters are off the tracks"
        }
    }
}

# =====================================================================
# Slices
# =====================================================================

foreach name [instances_of $block pge_slice 4] {
    if {![regexp {^u_slice(\d)$} $name -> index]} {
        error "top_macros: slice instance $name has no index"
    }
    place_and_check $block $name \
        [list [set slice${index}_x] [set slice${index}_y]] [set slice${index}_orient]
}

# =====================================================================
# Reorder banks
# =====================================================================

set bank_width   8.360
set bank_height 33.600
set banks [instances_of $block fakeregfile_128x64 8]

set east_x [snap_down [expr {$keepout_x_lo - $keepout_halo - $top_halo - $bank_width}] $site_width]
set strip  [expr {$slice2_x - ($east_x + $bank_width)}]
set west_x [snap_down [expr {$slice_width + $strip}] $site_width]

# Two banks of each column stand below the channel and two above it, so
# that the channel's east-west routes cross the spine below M5 too. With
# the columns unbroken the channel met a 2.2 um gap between banks there,
# and the global route overflowed on both spine edges at mid-die (run r09).
set channel_y_lo $slice_height
set channel_y_hi [expr {$slice_height + $channel_width}]
set bank_y [list \
    [snap_down [expr {$channel_y_lo - $top_halo - 2 * $bank_height - 2 * $top_halo}] $m4_pitch] \
    [snap_down [expr {$channel_y_lo - $top_halo - $bank_height}] $m4_pitch] \
    [snap_up [expr {$channel_y_hi + $top_halo}] $m4_pitch] \
    [snap_up [expr {$channel_y_hi + $top_halo + $bank_height + 2 * $top_halo}] $m4_pitch]]

foreach name $banks index {0 1 2 3 4 5 6 7} {
    set y [lindex $bank_y [expr {$index % 4}]]
    if {$index < 4} {
        place_and_check $block $name [list $west_x $y] MY
    } else {
        place_and_check $block $name [list $east_x $y] R0
    }
}

puts [format "top_macros: bank columns at x %.3f and %.3f, %.3f apart" $west_x $east_x \
    [expr {$east_x - $west_x - $bank_width}]]
