# ---------------------------------------------------------------------
# route_guards.tcl  Routing obstructions in the slice's margins
# ---------------------------------------------------------------------

# Sourced by pre_global_route_slice.tcl and write_views.tcl.
#
# pge_block_margins layers sides
#   Obstructs the given layers between the die's edge and the core on the
#   given sides (north, south), up to one M2 pitch short of the core's
#   edge (the followpins start there). Without it the routed slice ran
#   signal wires in its 1.08 um margins, and its abstract, which covers
#   the bounding box of every shape, took those margins from the top's
#   9.72 um channel (y 0.091 to 100.301 against 1.057 to 99.383 on the
#   tree database, run r15: 3,841 overflow in the top's global route).
#   The obstructions stay in the database, so the detailed router keeps
#   out too; write_views.tcl leaves them out of the abstract, which then
#   shows the shapes alone. The top mirrors the slices so that each one's
#   local north edge faces the channel, and its south edge the die's
#   edge, so only the north margin is blocked: in trial global routes on
#   run r15's tree database (no repair), both margins took 2.5% of the
#   route resources and left 821 overflow, the north margin alone 30.

proc pge_margin_obstructions {sides} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set gap   [expr {round(0.036 * $dbu)}]
    set boxes {}
    foreach side $sides {
        switch -- $side {
            south { lappend boxes [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] - $gap}]] }
            north { lappend boxes [list [$die xMin] [expr {[$core yMax] + $gap}] [$die xMax] [$die yMax]] }
            default { error "route_guards: no margin $side" }
        }
    }
    return $boxes
}

proc pge_block_margins {layers sides} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set count 0
    foreach box [pge_margin_obstructions $sides] {
        lassign $box x_lo y_lo x_hi y_hi
        if {$y_hi <= $y_lo} {
            error "route_guards: no margin between die and core ($box)"
        }
        foreach name $layers {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                error "route_guards: no layer $name"
            }
            odb::dbObstruction_create $block $layer $x_lo $y_lo $x_hi $y_hi
            incr count
        }
    }
    puts "route_guards: $count obstructions in the $sides margins on $layers"
}

# Obstructions that lie wholly in the margins (write_views.tcl)
proc pge_margin_obstruction_list {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set found {}
    foreach obs [$block getObstructions] {
        set box [$obs getBBox]
        if {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
            lappend found $obs
        }
    }
    return $found
}
