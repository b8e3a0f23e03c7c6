# ---------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placement
# ---------------------------------------------------------------------

# The scan flops are split into eight groups of equal count by recursive
# bisection of the placement. Within a group the flops of one clock gate
# are chained together, each gate's run in a serpentine, because the tree
# leaves gated branches up to 128 ps apart and a scan link across two of
# them needed hold buffers (3,503 of 4,529 such links at the top in run
# r12, none of 1,814 links inside a branch).
# Chain k runs from scan_in[first+k] to scan_out[first+k], where the top's
# own chains take bits 39:32 and the slice's bits 7:0. SDFH has only QN, so
# every stage inverts the shifted data.

set block [ord::get_db_block]
set level [$block getName]

set chain_count 8
set chain_limit 800
set first_ports {
    pge_top   32
    pge_slice 0
}
if {![dict exists $first_ports $level]} {
    error "scan_stitch: no scan settings for design $level"
}
set first_port [dict get $first_ports $level]

set hold_net [$block findNet scan_hold]
if {$hold_net eq "NULL"} {
    error "scan_stitch: $level has no net scan_hold, so scan_swap.tcl has not run"
}

# =====================================================================
# Helpers
# =====================================================================

proc port_term {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: $name is not a port of [$block getName]"
    }
    return $bterm
}

# Net that an input port drives, behind the port buffer if there is one
proc input_net {block name} {
    set bterm [port_term $block $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Remove a driver whose output no longer reaches anything, and then any
# driver that only fed it
proc remove_unloaded {block inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set loads [llength [$net getITerms]]
        if {[llength [$net getBTerms]]} {
            continue
        }
        if {$loads == 0} {
            odb::dbNet_destroy $net
        } elseif {$loads == 1 && [$net getFirstOutput] ne "NULL"} {
            remove_unloaded $block [[$net getFirstOutput] getInst]
        }
    }
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# BUFx2 of the flop's threshold voltage, at the port once pins are placed
proc make_buffer {block flop bterm name} {
    regexp {_ASAP7_75t_([A-Z]+)$} [[$flop getMaster] getName] -> flavor
    set master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
        error "scan_stitch: library cell BUFx2_ASAP7_75t_$flavor is not loaded"
    }
    set buffer [odb::dbInst_create $block $master $name]
    if {$buffer eq "NULL"} {
        error "scan_stitch: instance $name exists already"
    }
    set place [port_location $bterm]
    if {![llength $place]} {
        set place [$flop getLocation]
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split into equal counts across the longer side of the spread, recursively
proc bisect {items depth} {
    if {$depth == 0} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat \
        [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
        [bisect [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# Serpentine in bands about one flop pitch high
proc serpentine {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x0)) * max(1.0, double([tcl::mathfunc::max {*}$ys] - $y0))}]
    set pitch [expr {max(1.0, sqrt($area / [llength $items]))}]
    set keyed {}
    foreach item $items {
        set band [expr {int(([lindex $item 2] - $y0) / $pitch)}]
        set along [expr {$band % 2 ? -([lindex $item 1] - $x0) : [lindex $item 1] - $x0}]
        lappend keyed [list $band $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock gate that drives the flop, or an empty name on the free tree
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                return [[$iterm getInst] getName]
            }
        }
    }
    return {}
}

# One run a clock branch, the runs in a serpentine of their centres, each
# run turned to start near the end of the one before
proc branch_order {items} {
    set runs [dict create]
    foreach item $items {
        dict lappend runs [lindex $item 3] $item
    }
    set centres {}
    dict for {branch members} $runs {
        set sum_x 0
        set sum_y 0
        foreach item $members {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        lappend centres [list $branch [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set ordered {}
    foreach centre [serpentine $centres] {
        set run [serpentine [dict get $runs [lindex $centre 0]]]
        if {[llength $ordered]} {
            set last [lrange [lindex $ordered end] 1 2]
            if {[distance $last [lrange [lindex $run end] 1 2]] < [distance $last [lrange [lindex $run 0] 1 2]]} {
                set run [lreverse $run]
            }
        }
        lappend ordered {*}$run
    }
    return $ordered
}

# Port location, or an empty list while pins are unplaced
proc port_location {bterm} {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# =====================================================================
# Scan flops
# =====================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed, so chains cannot follow placement"
    }
    lappend flops [list $inst {*}[center $inst] [clock_branch $inst]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    error "scan_stitch: $level has no scan flops"
}
if {$flop_count > $chain_count * $chain_limit} {
    error "scan_stitch: $flop_count scan flops do not fit $chain_count chains of $chain_limit"
}
foreach iterm [$hold_net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] && $inst ne [$block findInst scan_hold_tie]} {
        error "scan_stitch: scan_hold also reaches [$inst getName]/$pin"
    }
}

# =====================================================================
# Groups to ports
# =====================================================================

set groups [bisect $flops [expr {int(log($chain_count) / log(2))}]]
if {[llength $groups] != $chain_count} {
    error "scan_stitch: bisection gave [llength $groups] groups for $chain_count chains"
}

# Each chain port takes the nearest free group once the pins are placed.
set assigned [dict create]
set free {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend free $index
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set place [port_location [port_term $block "scan_in\[$port\]"]]
    set best [lindex $free 0]
    if {[llength $place]} {
        set best_distance inf
        foreach index $free {
            set group [lindex $groups $index]
            set sum_x 0.0
            set sum_y 0.0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set centroid [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            set gap [distance $place $centroid]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $index
            }
        }
    }
    dict set assigned $chain $best
    set free [lsearch -all -inline -not -exact $free $best]
}

# =====================================================================
# Shift enable
# =====================================================================

set enable_net [input_net $block scan_en]
foreach item $flops {
    set iterm [[lindex $item 0] findITerm SE]
    $iterm disconnect
    $iterm connect $enable_net
}

# =====================================================================
# Chains
# =====================================================================

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set ordered [branch_order [lindex $groups [dict get $assigned $chain]]]

    # Start at the end nearer scan_in
    set place [port_location [port_term $block "scan_in\[$port\]"]]
    if {[llength $place]} {
        set head [lrange [lindex $ordered 0] 1 2]
        set tail [lrange [lindex $ordered end] 1 2]
        if {[distance $place $tail] < [distance $place $head]} {
            set ordered [lreverse $ordered]
        }
    }

    # End on the flop nearest scan_out. In mode func the top times the path
    # from the chain's last flop through both levels to its own scan_out
    # port; in run r17 the last flop of a slice chain sat at the chain's far
    # end, five buffers from the port, and scan_out[14] missed by 104.7 ps
    # in flat timing. The link into the moved flop is a shift path alone.
    set place [port_location [port_term $block "scan_out\[$port\]"]]
    if {[llength $place]} {
        set nearest 0
        set nearest_distance inf
        for {set index 0} {$index < [llength $ordered]} {incr index} {
            set gap [distance $place [lrange [lindex $ordered $index] 1 2]]
            if {$gap < $nearest_distance} {
                set nearest_distance $gap
                set nearest $index
            }
        }
        set item [lindex $ordered $nearest]
        set ordered [lreplace $ordered $nearest $nearest]
        lappend ordered $item
    }

    # Input port through a buffer of its own, unless the flow buffered it
    set in_term [port_term $block "scan_in\[$port\]"]
    set previous [input_net $block "scan_in\[$port\]"]
    if {$previous eq [$in_term getNet]} {
        if {[llength [$previous getITerms]]} {
            error "scan_stitch: scan_in\[$port\] already drives [llength [$previous getITerms]] pins"
        }
        set first [lindex $ordered 0 0]
        set buffer [make_buffer $block $first $in_term "scan_in_buffer_$port"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
        [$buffer findITerm Y] connect $previous
    }
    foreach item $ordered {
        set inst [lindex $item 0]
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $previous
        set previous [output_net $block $inst QN]
    }

    # Output port through a buffer of its own
    set out_term [port_term $block "scan_out\[$port\]"]
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_$port"]
        $out_term connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
                error "scan_stitch: scan_out\[$port\] is driven by [$driver getName], not by a constant"
            }
            $iterm disconnect
            remove_unloaded $block $driver
        }
    }
    set buffer [make_buffer $block [lindex $ordered end 0] $out_term "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set crossings 0
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        if {[lindex $ordered $index 3] ne [lindex $ordered [expr {$index - 1}] 3]} {
            incr crossings
        }
    }
    puts "scan_stitch: chain $chain scan_in\[$port\] to scan_out\[$port\], [llength $ordered] flops, $crossings links between clock branches"
}

# =====================================================================
# Release the hold
# =====================================================================

set hold_tie [$block findInst scan_hold_tie]
if {[llength [$hold_net getITerms]] != 1} {
    error "scan_stitch: scan_hold still has [expr {[llength [$hold_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy $hold_tie
odb::dbNet_destroy $hold_net

puts "scan_stitch: $level has $flop_count scan flops in $chain_count chains"
