# ---------------------------------------------------------------------
# top_macros.tcl  Slice and reorder bank placement at the top
# ---------------------------------------------------------------------

# The slices go to the die corners, mirrored so that each has its local
# east edge on the spine and its local north edge on the channel. The
# eight reorder banks stand in two columns of four at mid-die, pins facing
# the crossbar between the columns. The east column keeps clear of the
# keep-out, and the west column mirrors its distance from the spine edge.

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

set column_height [expr {4 * $bank_height + 3 * 2 * $top_halo}]
set bottom_y [expr {$die_height / 2.0 - $column_height / 2.0}]

foreach name $banks index {0 1 2 3 4 5 6 7} {
    set row [expr {$index % 4}]
    set y [snap_down [expr {$bottom_y + $row * ($bank_height + 2 * $top_halo)}] $m4_pitch]
    if {$index < 4} {
        place_and_check $block $name [list $west_x $y] MY
    } else {
        place_and_check $block $name [list $east_x $y] R0
    }
}

puts [format "top_macros: bank columns at x %.3f and %.3f, %.3f apart" $west_x $east_x \
    [expr {$east_x - $west_x - $bank_width}]]

# =====================================================================
# Module regions
# =====================================================================

# Inclusive regions: the module's standard cells stay inside, and other
# cells may share the space.
proc module_region {block name pattern boxes} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x_lo y_lo x_hi y_hi
        odb::dbBox_create $region [expr {round($x_lo * $dbu)}] [expr {round($y_lo * $dbu)}] \
            [expr {round($x_hi * $dbu)}] [expr {round($y_hi * $dbu)}]
        puts [format "top_macros: region %s box %.3f %.3f %.3f %.3f" $name $x_lo $y_lo $x_hi $y_hi]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "top_macros: no instance matches $pattern for region $name"
    }
    puts "top_macros: $members cells of $pattern in region $name"
}

set spine_x_lo   $slice_width
set spine_x_hi   [expr {$slice_width + $spine_width}]
set column_y_hi  [expr {$bottom_y + $column_height}]
set channel_y_lo $slice_height
set channel_y_hi [expr {$slice_height + $channel_width}]

# The reorder window's valid bits and their row fetch, 1,860 um2 of cells
# in run r08, sit between the bank columns over their height and across
# the spine for 15 um beyond them, close to the banks that they track and
# to the output stage's read decision. Left alone they spread along the
# channel.
set band 15.0
module_region $block reorder_window u_reorder_window/* [list \
    [list [expr {$west_x + $bank_width + $top_halo}] $bottom_y [expr {$east_x - $top_halo}] $column_y_hi] \
    [list $spine_x_lo [expr {$bottom_y - $band}] $spine_x_hi [expr {$bottom_y - $top_halo}]] \
    [list $spine_x_lo [expr {$column_y_hi + $top_halo}] $spine_x_hi [expr {$column_y_hi + $band}]]]

# The distributor feeds the four slices' pair ports, which face the bank
# columns just above and below the channel. It sits in the channel on
# both sides of the spine, 320 um2 of cells in 770 um2.
set reach 39.5
module_region $block distributor u_distributor/* [list \
    [list [expr {$spine_x_lo - $reach}] $channel_y_lo $spine_x_lo $channel_y_hi] \
    [list $spine_x_hi $channel_y_lo [expr {$spine_x_hi + $reach}] $channel_y_hi]]
