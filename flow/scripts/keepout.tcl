# ---------------------------------------------------------------------
# keepout.tcl  Blocking the sensor keep-out at either level
# ---------------------------------------------------------------------

# block_keepout box halo ?clip?
#   box   {x_lo y_lo x_hi y_hi} in um, this level's part of the keep-out
#   halo  cell-free margin around it in um
#   clip  region that the halo may not leave, the die by default
#
# No cell may sit in the keep-out and no M1 to M4 wire may cross it. A
# placement blockage alone leaves the rows in place, and the tap cells and
# the M1 and M2 followpins would still be drawn there, so the rows are cut
# around the box as well.
proc block_keepout {box halo {clip {}}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]

    if {![llength $clip]} {
        set die  [$block getDieArea]
        set clip [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    }
    lassign $box x_lo y_lo x_hi y_hi
    lassign $clip clip_lo_x clip_lo_y clip_hi_x clip_hi_y
    set halo_lo_x [expr {round(max($x_lo - $halo, $clip_lo_x) * $dbu)}]
    set halo_lo_y [expr {round(max($y_lo - $halo, $clip_lo_y) * $dbu)}]
    set halo_hi_x [expr {round(min($x_hi + $halo, $clip_hi_x) * $dbu)}]
    set halo_hi_y [expr {round(min($y_hi + $halo, $clip_hi_y) * $dbu)}]

    # Cells
    odb::dbBlockage_create $block $halo_lo_x $halo_lo_y $halo_hi_x $halo_hi_y

    # Wires on M1 to M4. The obstruction is widened to the global router's
    # 0.570 um cells, because a cell that straddles its edge keeps part of
    # its capacity, and three nets of run r12 then dropped from M5 to M4 on
    # tracks just inside the box. A fixed 0.6 um margin (run r13) left a
    # straddled cell of no capacity beside it instead. The widening stays
    # inside the cell-free halo.
    set route_cell 0.570
    set wire_lo_x [expr {round(max(floor($x_lo / $route_cell) * $route_cell, $clip_lo_x) * $dbu)}]
    set wire_lo_y [expr {round(max(floor($y_lo / $route_cell) * $route_cell, $clip_lo_y) * $dbu)}]
    set wire_hi_x [expr {round(min(ceil($x_hi / $route_cell) * $route_cell, $clip_hi_x) * $dbu)}]
    set wire_hi_y [expr {round(min(ceil($y_hi / $route_cell) * $route_cell, $clip_hi_y) * $dbu)}]
    foreach layer_name {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            $wire_lo_x $wire_lo_y $wire_hi_x $wire_hi_y
    }

    # Rows, split at the halo
    set cut 0
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $halo_lo_y || [$bbox yMin] >= $halo_hi_y
            || [$bbox xMax] <= $halo_lo_x || [$bbox xMin] >= $halo_hi_x} {
            continue
        }
        set site      [$row getSite]
        set site_step [$row getSpacing]
        set name      [$row getName]
        set orient    [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set sites_left  [expr {($halo_lo_x - $row_x) / $site_step}]
        set right_x     [expr {$row_x + (($halo_hi_x - $row_x + $site_step - 1) / $site_step) * $site_step}]
        set sites_right [expr {([$bbox xMax] - $right_x) / $site_step}]
        odb::dbRow_destroy $row
        if {$sites_left > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $sites_left $site_step
        }
        if {$sites_right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $sites_right $site_step
        }
        incr cut
    }

    puts [format "keepout: box %.3f %.3f %.3f %.3f, halo %.3f, %d rows cut" {*}$box $halo $cut]
}

# pge_keepout_to_own_edge box
#   Replaces the widened M1 to M4 obstructions that block_keepout drew
#   for box with obstructions on the box itself, for the detailed route
#   (pre_drt_slice.tcl). Fails unless it finds one on each layer.
proc pge_keepout_to_own_edge {box} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x_lo y_lo x_hi y_hi
    set replaced {}
    foreach obs [$block getObstructions] {
        set bbox  [$obs getBBox]
        set layer [$bbox getTechLayer]
        if {$layer eq "NULL" || [lsearch -exact {M1 M2 M3 M4} [$layer getName]] < 0} {
            continue
        }
        if {[$bbox xMin] > $x_lo || [$bbox yMin] > $y_lo || [$bbox xMax] < $x_hi || [$bbox yMax] < $y_hi} {
            continue
        }
        if {[$bbox xMin] < $x_lo - 600 || [$bbox yMin] < $y_lo - 600 || [$bbox xMax] > $x_hi + 600 || [$bbox yMax] > $y_hi + 600} {
            continue
        }
        lappend replaced [list $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        odb::dbObstruction_destroy $obs
    }
    if {[llength $replaced] != 4} {
        error "keepout: found [llength $replaced] widened keep-out obstructions on M1 to M4, expected 4"
    }
    foreach entry $replaced {
        lassign $entry layer old_x_lo old_y_lo old_x_hi old_y_hi
        odb::dbObstruction_create $block $layer $x_lo $y_lo $x_hi $y_hi
        puts [format "keepout: %s obstruction %.3f %.3f %.3f %.3f moved to the keep-out's edge %.3f %.3f %.3f %.3f" \
            [$layer getName] {*}[lmap value [list $old_x_lo $old_y_lo $old_x_hi $old_y_hi $x_lo $y_lo $x_hi $y_hi] {expr {$value / double($dbu)}}]]
    }
}
