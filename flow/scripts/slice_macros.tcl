# ---------------------------------------------------------------------
# slice_macros.tcl  Bucket and staging SRAM placement in the slice
# ---------------------------------------------------------------------

# The bucket SRAMs line the outer (west and south) edges and the staging
# SRAM stands near the spine edge, south of the keep-out corner. Every
# macro is mirrored (MY) so that its pins, all on its west edge, face the
# logic to its east. Positions are snapped to the M4 tracks in y and to
# the sites in x.

source $::env(PGE_FLOW_DIR)/floorplan.tcl

set block [ord::get_db_block]

proc instances_of {block master_name count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "slice_macros: expected $count instances of $master_name, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

proc snap_down {value pitch} {
    return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

proc snap_up {value pitch} {
    return [format %.3f [expr {ceil($value / $pitch - 1e-6) * $pitch}]]
}

set buckets [instances_of $block fakeram_256x64 4]
set staging [instances_of $block fakeram7_64x256 1]

set bucket_width    16.720
set bucket_height   42.000
set staging_width   33.250
set staging_height  46.800

set core_x_lo $slice_margin
set core_y_lo $slice_margin
set core_x_hi [expr {$slice_width - $slice_margin}]
set core_y_hi [expr {$slice_height - $slice_margin}]

# Room between the staging SRAM and the east edge for the port registers
# and the extractor, which read and write its pins. A 20 um strip (run
# r13) narrowed the channels between the south SRAMs by 2 um; its global
# route did not converge, as did none of run r13's, whose cause was the
# pin order (see slice_pins.tcl). The strip stays at 14 um, and the port
# hold buffers that crowded it in run r12 are removed at their cause
# instead.
set staging_strip 14.000

# =====================================================================
# Positions
# =====================================================================

set south_y [snap_up $core_y_lo $m4_pitch]

# West edge, one bucket in each corner
set x_west [snap_up $core_x_lo $site_width]
dict set location [lindex $buckets 0] [list $x_west $south_y]
dict set location [lindex $buckets 1] [list $x_west [snap_down [expr {$core_y_hi - $bucket_height}] $m4_pitch]]

# Staging SRAM, south edge near the spine
set x_staging [snap_down [expr {$core_x_hi - $staging_strip - $staging_width}] $site_width]
dict set location $staging [list $x_staging $south_y]
if {$south_y + $staging_height + $macro_halo > $slice_keepout_y_lo - $keepout_halo} {
    error "slice_macros: the staging SRAM reaches the keep-out corner"
}

# South edge, two buckets at even spacing between the west bucket and the
# staging SRAM
set span [expr {$x_staging - ($x_west + $bucket_width)}]
set gap  [expr {($span - 2 * $bucket_width) / 3.0}]
if {$gap < 2 * $macro_halo} {
    error "slice_macros: channels between the south SRAMs are [format %.2f $gap] um wide"
}
foreach index {2 3} step {1 2} {
    set x [expr {$x_west + $bucket_width + $step * $gap + ($step - 1) * $bucket_width}]
    dict set location [lindex $buckets $index] [list [snap_down $x $site_width] $south_y]
}

# =====================================================================
# Placement
# =====================================================================

dict for {name xy} $location {
    place_macro -macro_name $name -location $xy -orientation MY
    set inst [$block findInst $name]
    set placed [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    puts [format "slice_macros: %-48s %-18s at %8.3f %8.3f %s" $name \
        [[$inst getMaster] getName] {*}$placed [$inst getOrient]]
}
