# ---------------------------------------------------------------------
# post_cts_top.tcl  Register files joined to the register tree
# ---------------------------------------------------------------------

# Each register file's clock pin joins the leaf net of the flop nearest to
# it, so that it is clocked with the registers around it. Timing repair
# follows in post_cts.tcl.
set block [ord::get_db_block]

proc pge_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is on the free tree when buffers alone lead from the clock port to
# it, with no clock gate on the way.
proc pge_ungated {net} {
    for {set depth 0} {$depth < 4096} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {CKINV*} $master]
            && ![string match {INV*} $master]} {
            return 0
        }
        set input {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq {}} {
            return 0
        }
        set net $input
    }
    return 0
}

# Leaf nets of the free tree and where their flops sit
set flops {}
set leaf_free [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {![dict exists $leaf_free [$net getName]]} {
        dict set leaf_free [$net getName] [pge_ungated $net]
    }
    if {[dict get $leaf_free [$net getName]]} {
        lappend flops [list {*}[pge_centre [$inst getBBox]] $net]
    }
}
if {![llength $flops]} {
    error "post_cts_top: no flops found on the free clock tree"
}

foreach pin $::pge_detached_clock_pins {
    lassign $pin name pin_name
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    lassign [pge_centre [$iterm getBBox]] x y
    set best {}
    set best_distance {}
    foreach flop $flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    $iterm connect $best
    puts [format "post_cts_top: %s/%s on %s, %.1f um from its flop" $name $pin_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source $::env(PGE_SCRIPTS)/post_cts.tcl
