# ---------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placement
# ---------------------------------------------------------------------

# The scan flops are split into eight groups of equal count by recursive
# bisection of the placement, and each group is chained in a serpentine.
# Chain k runs from scan_in[first+k] to scan_out[first+k], where the top's
# own chains take bits 39:32 and the slice's bits 7:0. SDFH has only QN, so
# every stage inverts the shifted data.
#
# At the top, the registers behind one clock gate are kept together in one
# chain. Links between clock branches are where the tree leaves the most
# skew, so the chains cross between branches once for each gate only.

set block [ord::get_db_block]
set level [$block getName]

set chain_count 8
set chain_limit 800

# First chain port, registers kept together by clock gate, and the
# synchronizer flops on which no chain may end
set level_settings {
    pge_top   {first 32 by_gate 1 synchronizer {*u_reset_sync*}}
    pge_slice {first 0  by_gate 0 synchronizer {}}
}
if {![dict exists $level_settings $level]} {
    error "scan_stitch: no scan settings for design $level"
}
set first_port   [dict get $level_settings $level first]
set by_gate      [dict get $level_settings $level by_gate]
set synchronizer [dict get $level_settings $level synchronizer]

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

# Clock gate that drives a flop, or an empty name on the free tree
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return {}
}

# A unit is one free flop or one gate's flops: {kind x y flops}, with the
# centre of its flops
proc make_unit {kind flops} {
    set sum_x 0
    set sum_y 0
    foreach item $flops {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    set count [llength $flops]
    return [list $kind [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 3]]
    }
    return $count
}

# Split into equal flop counts across the longer side of the spread,
# recursively. A gate's flops stay whole, so the count is evened out with
# the free flops nearest the cut.
proc bisect {units depth} {
    if {$depth == 0} {
        return [list $units]
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 1]
        lappend ys [lindex $unit 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $units]
    set half [expr {([flop_count $sorted] + 1) / 2}]

    set count 0
    set cut 0
    set best_gap $half
    for {set index 0} {$index < [llength $sorted]} {incr index} {
        incr count [llength [lindex $sorted $index 3]]
        if {abs($half - $count) < $best_gap} {
            set best_gap [expr {abs($half - $count)}]
            set cut [expr {$index + 1}]
        }
    }
    set low  [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]

    # Even out with free flops
    set low_count [flop_count $low]
    while {$low_count != $half} {
        if {$low_count < $half} {
            set index [lsearch -index 0 -exact $high free]
            if {$index < 0} {
                error "scan_stitch: no free flop left to even out a cut"
            }
            lappend low [lindex $high $index]
            set high [lreplace $high $index $index]
            incr low_count
        } else {
            set index [lindex [lsearch -all -index 0 -exact $low free] end]
            if {$index eq ""} {
                error "scan_stitch: no free flop left to even out a cut"
            }
            set high [linsert $high 0 [lindex $low $index]]
            set low [lreplace $low $index $index]
            incr low_count -1
        }
    }
    return [concat [bisect $low [expr {$depth - 1}]] [bisect $high [expr {$depth - 1}]]]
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

# The gates' flops and the free flops of a chain, each in a serpentine of
# their own, in a serpentine of their centres
proc chain_order {units} {
    set free {}
    set parts {}
    foreach unit $units {
        if {[lindex $unit 0] eq "free"} {
            lappend free {*}[lindex $unit 3]
        } else {
            lappend parts $unit
        }
    }
    if {[llength $free]} {
        lappend parts [make_unit free $free]
    }
    set ordered {}
    foreach part [serpentine $parts] {
        set flops [serpentine [lindex $part 3]]
        if {[llength $ordered]} {
            set end [lrange [lindex $ordered end] 1 2]
            if {[distance $end [lrange [lindex $flops end] 1 2]] < [distance $end [lrange [lindex $flops 0] 1 2]]} {
                set flops [lreverse $flops]
            }
        }
        lappend ordered {*}$flops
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
    lappend flops [list $inst {*}[center $inst] [expr {$by_gate ? [clock_branch $inst] : {}}]]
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

set units {}
set gate_flops [dict create]
foreach item $flops {
    set branch [lindex $item 3]
    if {$branch eq ""} {
        lappend units [make_unit free [list $item]]
    } else {
        dict lappend gate_flops $branch $item
    }
}
dict for {branch members} $gate_flops {
    lappend units [make_unit gate $members]
}

set groups [bisect $units [expr {int(log($chain_count) / log(2))}]]
if {[llength $groups] != $chain_count} {
    error "scan_stitch: bisection gave [llength $groups] groups for $chain_count chains"
}
foreach group $groups {
    if {[flop_count $group] > $chain_limit} {
        error "scan_stitch: a chain of [flop_count $group] flops exceeds $chain_limit"
    }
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
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach unit [lindex $groups $index] {
                foreach item [lindex $unit 3] {
                    set sum_x [expr {$sum_x + [lindex $item 1]}]
                    set sum_y [expr {$sum_y + [lindex $item 2]}]
                    incr count
                }
            }
            set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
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
    set ordered [chain_order [lindex $groups [dict get $assigned $chain]]]

    # Start at the end nearer scan_in
    set place [port_location [port_term $block "scan_in\[$port\]"]]
    if {[llength $place]} {
        set head [lrange [lindex $ordered 0] 1 2]
        set tail [lrange [lindex $ordered end] 1 2]
        if {[distance $place $tail] < [distance $place $head]} {
            set ordered [lreverse $ordered]
        }
    }

    # A chain that ends on a synchronizer's first stage fails the crossing
    # check, so no synchronizer flop may take the end.
    set last [[lindex $ordered end 0] getName]
    if {$synchronizer ne "" && [string match $synchronizer $last]} {
        error "scan_stitch: chain $chain would end on the synchronizer flop $last"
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

    set summary "[llength $ordered] flops"
    if {$by_gate} {
        set crossings 0
        for {set index 1} {$index < [llength $ordered]} {incr index} {
            if {[lindex $ordered $index 3] ne [lindex $ordered [expr {$index - 1}] 3]} {
                incr crossings
            }
        }
        append summary ", $crossings links between clock branches"
    }
    puts "scan_stitch: chain $chain scan_in\[$port\] to scan_out\[$port\], $summary"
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
