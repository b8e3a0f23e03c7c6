# ---------------------------------------------------------------------
# clock_sinks.tcl  Clock sinks joined to the register tree after it is built
# ---------------------------------------------------------------------

# Sourced after the tree builder by post_cts.tcl (slice) and
# post_cts_top.tcl (top). Macros whose clock pins pre_cts.tcl or
# pre_cts_top.tcl took off the tree builder (::pge_detached_clock_pins,
# {instance pin} pairs) are clocked here by a buffer of their own, so that
# they are clocked with the registers around them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

# Buffer named name at x y (um) on input_net, driving the pins in loads
proc pge_clock_buffer {name master_name x y input_net loads} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock_sinks: library cell $master_name is not loaded"
    }
    set buffer [odb::dbInst_create $block $master $name]
    if {$buffer eq "NULL"} {
        error "clock_sinks: instance $name exists already"
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc pge_is_clock_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

proc pge_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
            && ([string match {*DFF*} $master] || [string match {SDF*} $master])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Buffers that the net drives, leaving out the tree builder's dummy loads,
# whose outputs are open
proc pge_buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [pge_is_clock_buffer $inst]
            && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pge_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each macro in ::pge_detached_clock_pins gets one buffer of master at the
# centre of its clock pins, driven from the same net as the leaf buffer
# of the free-tree flop nearest to those pins. The buffer is thus one
# stage, like that leaf buffer, below the same net.
proc pge_attach_detached_clocks {master prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set flops {}
    set leaf_free [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match {*DFF*} $name] && ![string match {SDF*} $name]} {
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
        error "clock_sinks: no flops found on the free clock tree"
    }

    set macros [dict create]
    foreach pin $::pge_detached_clock_pins {
        lassign $pin name pin_name
        dict lappend macros $name $pin_name
    }
    set buffers {}
    dict for {name pin_names} $macros {
        set inst [$block findInst $name]
        set iterms {}
        set sum_x 0
        set sum_y 0
        foreach pin_name $pin_names {
            set iterm [$inst findITerm $pin_name]
            lappend iterms $iterm
            lassign [pge_centre [$iterm getBBox]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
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
        set leaf_driver [[$best getFirstOutput] getInst]
        set parent [[$leaf_driver findITerm A] getNet]
        lappend buffers [list ${prefix}_[llength $buffers] $x $y $parent $iterms]
        puts [format "clock_sinks: %s beside %s, %.1f um from its flop" $name [$leaf_driver getName] \
            [expr {$best_distance / double($dbu)}]]
    }
    foreach buffer $buffers {
        lassign $buffer name x y parent iterms
        pge_clock_buffer $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $parent $iterms
    }
    global_connect
}

# Register clock pins that the tree builder left far from their leaf
# buffer move to the nearest leaf buffer of the same tree (leaf nets named
# clknet_leaf_N_ROOT with the same ROOT, one level below the same trunk).
# On run r17's tree database three flops sat 29 to 31 um from their leaf
# buffer (u_drainer/base_q[12] 29.5 um, among six over 15 um), and that
# pin read 84.5 ps of clock slew at the typical corner on the routed
# wires, against 60 ps. Clock gates are left where they are: their nets
# carry the gated trees, whose delay the tree builder balanced.
proc pge_rehome_far_sinks {limit_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set leaves [dict create]
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![pge_is_clock_buffer [$driver getInst]]} {
            continue
        }
        dict lappend leaves $root [list $net {*}[pge_centre [[$driver getInst] getBBox]]]
    }
    set moved 0
    dict for {root nets} $leaves {
        foreach entry $nets {
            lassign $entry net x y
            foreach iterm [pge_register_pins $net] {
                lassign [pge_centre [[$iterm getInst] getBBox]] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance <= $limit} {
                    continue
                }
                set best {}
                set best_distance $distance
                foreach other $nets {
                    lassign $other other_net ox oy
                    set gap [expr {abs($px - $ox) + abs($py - $oy)}]
                    if {$gap < $best_distance} {
                        set best_distance $gap
                        set best $other_net
                    }
                }
                if {$best eq {}} {
                    puts [format "clock_sinks: %s stays %.1f um from its leaf buffer, none nearer" \
                        [pge_pin_name $iterm] [expr {$distance / double($dbu)}]]
                    continue
                }
                $iterm disconnect
                $iterm connect $best
                incr moved
                puts [format "clock_sinks: %s from %s (%.1f um) to %s (%.1f um)" [pge_pin_name $iterm] \
                    [$net getName] [expr {$distance / double($dbu)}] [$best getName] \
                    [expr {$best_distance / double($dbu)}]]
            }
        }
    }
    puts "clock_sinks: $moved register clock pins moved to a nearer leaf buffer (limit $limit_um um)"
    return $moved
}
