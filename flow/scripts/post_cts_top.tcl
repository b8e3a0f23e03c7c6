# ---------------------------------------------------------------------
# post_cts_top.tcl  Register files and slice branch on the built tree
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(PGE_SCRIPTS)/clock_sinks.tcl

# =====================================================================
# Free tree repairs
# =====================================================================

# The constraints are read again with the tree in post_cts.tcl only. A
# second read on top of them crashes the timer
# (sta::ArrivalVisitor::enqueueRefPinInputDelays), so the tree is timed on
# the placement constraints until then.
set_propagated_clock [all_clocks]

# Leaf nets of the free tree: registers only, behind buffers alone
set leaf_nets {}
set trunk_registers {}
foreach net [$block getNets] {
    set registers_on_net [pge_register_pins $net]
    if {![llength $registers_on_net] || ![pge_ungated $net]} {
        continue
    }
    if {[llength [pge_buffer_loads $net]]} {
        lappend trunk_registers {*}$registers_on_net
    } else {
        lappend leaf_nets $net
    }
}

# The tree builder leaves a few registers on trunk nets, where one saw
# 183 ps of clock slew. Each joins the nearest leaf net.
foreach iterm $trunk_registers {
    lassign [pge_centre [[$iterm getInst] getBBox]] x y
    set best {}
    set best_distance {}
    foreach net $leaf_nets {
        lassign [pge_centre [[[$net getFirstOutput] getInst] getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    $iterm disconnect
    $iterm connect $best
    puts "post_cts_top: [pge_pin_name $iterm] moved from a trunk net to [$best getName]"
}

# The builder's H-tree serves the east half of the channel, a strip 10 um
# high, through one long repeated wire, and those leaves came 90 ps after
# the rest of the free tree. Each group of leaves whose registers are late
# by more than a buffer stage has its driver moved one level up the
# tree, as long as that narrows its gap.
proc pge_group_arrival {parent} {
    set sum 0.0
    set count 0
    foreach load [pge_buffer_loads $parent] {
        foreach iterm [pge_register_pins [[[$load getInst] findITerm Y] getNet]] {
            set sum [expr {$sum + [get_property [get_pins [pge_pin_name $iterm]] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : {}}]
}

set stage_delay 30.0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set parents [dict create]
    set sum 0.0
    set count 0
    foreach net $leaf_nets {
        foreach iterm [pge_register_pins $net] {
            set sum [expr {$sum + [get_property [get_pins [pge_pin_name $iterm]] arrival_max_rise]}]
            incr count
        }
        set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        dict set parents [$parent getName] $parent
    }
    set free_mean [expr {$sum / $count}]
    set moved 0
    dict for {name parent} $parents {
        set late [expr {[pge_group_arrival $parent] - $free_mean}]
        if {$late < $stage_delay} {
            continue
        }
        set driver [[$parent getFirstOutput] getInst]
        set input [$driver findITerm A]
        set upper [[$input getNet] getFirstOutput]
        if {$upper eq "NULL" || ![pge_is_clock_buffer [$upper getInst]]} {
            continue
        }
        set above [[[$upper getInst] findITerm A] getNet]
        set below [$input getNet]
        $input disconnect
        $input connect $above
        estimate_parasitics -placement
        set new_late [expr {[pge_group_arrival $parent] - $free_mean}]
        if {abs($new_late) >= abs($late)} {
            $input disconnect
            $input connect $below
            continue
        }
        puts [format "post_cts_top: %s moved up to %s, its leaves %.1f ps late, then %.1f ps" \
            [$driver getName] [$above getName] $late $new_late]
        incr moved
    }
    if {!$moved} {
        break
    }
}

# =====================================================================
# Gated branches
# =====================================================================

# The gated registers came 21 to 62 ps before the free ones at the fast
# corner, and the repair at the trial's global route left 15 hold misses
# (-47.4 ps) from gated to free registers (run r15, trial on the slice's
# tree views). Each gate's clock input is delayed towards the free tree
# (clock_sinks.tcl); on that trial's tree database this took the worst
# gap from 71.4 to 26.4 ps with 284 BUFx4 stages (placement estimate).
source $::env(PGE_SCRIPTS)/balance_cts_top.tcl
pge_balance_gated_branches BUFx4_ASAP7_75t_L

# =====================================================================
# Register files
# =====================================================================

# Each register file is clocked by a buffer of its own, beside the flop
# nearest to it (clock_sinks.tcl). Its two clock pins on the leaf net
# itself raised that leaf's slew to 125 ps.
pge_attach_detached_clocks BUFx24_ASAP7_75t_L register_file_clock
set ::pge_detached_clock_pins {}

# Every flop's clock pin, for the slice branch's balance below
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend registers "[$inst getName]/CLK"
    }
}

# =====================================================================
# Slice branch
# =====================================================================

# The slices' registers must be clocked with the top's, so each slice
# clock pin is due at the top registers' mean arrival less the slice's
# insertion delay, the mean of the view's min and max clock tree paths.
# The slices' insertion shrinks less from the slow to the fast corner than
# the top's tree does, so no branch meets both corners. The branch is
# balanced for the least of the larger gap at the two corners, read from
# the late arrivals at the slow corner and the early ones at the fast
# corner.
proc pge_view_insertion {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "post_cts_top: $path does not give times in ps"
    }
    set sum 0.0
    foreach kind {max_clock_tree_path min_clock_tree_path} {
        set start [string first $kind $text]
        if {$start < 0 || ![regexp -start $start {values\("([0-9.eE+-]+)"\)} $text -> value]} {
            error "post_cts_top: $path has no $kind"
        }
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / 2.0}]
}

proc pge_mean_arrival {pins {property arrival_max_rise}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Slice lateness against the top registers at the slow and the fast corner
proc pge_slice_gaps {registers slice_pins insertion} {
    estimate_parasitics -placement
    set slow [expr {[pge_mean_arrival $registers] - [lindex $insertion 0] - [pge_mean_arrival $slice_pins]}]
    set fast [expr {[pge_mean_arrival $registers arrival_min_rise] - [lindex $insertion 1]
        - [pge_mean_arrival $slice_pins arrival_min_rise]}]
    return [list $slow $fast]
}

proc pge_worst_gap {gaps} {
    return [expr {max(abs([lindex $gaps 0]), abs([lindex $gaps 1]))}]
}

estimate_parasitics -placement
set insertion [list [pge_view_insertion $::env(PGE_SLICE_VIEWS)/pge_slice_slow.lib] \
    [pge_view_insertion $::env(PGE_SLICE_VIEWS)/pge_slice_fast.lib]]

# The port's own buffer. Run r18 balanced with no delay stage on the
# slice side, which left slice_clock_root on the port net: the port's
# driver (BUFx2 in the constraints) drove the wire across the die to it,
# and its input came to 357 ps of slew at SS against the 320 ps limit.
# Every load of the port now hangs on one BUFx24 at the port, ahead of
# both sides, so their balance is kept.
set port_net [[$block findBTerm clk] getNet]
lassign [pge_centre [[$block findBTerm clk] getBBox]] port_x port_y
set port_buffer [pge_clock_buffer clock_port_buffer BUFx24_ASAP7_75t_L \
    [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}] $port_net [$port_net getITerms]]
set port_net [[$port_buffer findITerm Y] getNet]

# Root buffer at the centre of the slice pins and one buffer at each pin
set slice_pins {}
set slice_iterms {}
set sum_x 0
set sum_y 0
foreach pin $::pge_slice_clock_pins {
    lassign $pin name pin_name
    set iterm [[$block findInst $name] findITerm $pin_name]
    lassign [pge_centre [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
    lappend slice_pins "$name/$pin_name"
    lappend slice_iterms $iterm
}
set root_x [expr {$sum_x / [llength $slice_pins] / double($dbu)}]
set root_y [expr {$sum_y / [llength $slice_pins] / double($dbu)}]
set clock_buffer BUFx24_ASAP7_75t_L
set root [pge_clock_buffer slice_clock_root $clock_buffer $root_x $root_y $port_net {}]
set trunk [[$root findITerm Y] getNet]
set index 0
foreach iterm $slice_iterms {
    lassign [pge_centre [$iterm getBBox]] x y
    pge_clock_buffer slice_clock_leaf_$index $clock_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $trunk [list $iterm]
    incr index
}
global_connect

# The leaf buffers are placed on the slice pins, which lie on the slice
# edge. Legalized after balancing, they moved 13 to 15 um into the spine
# and the slices came 20 ps earlier, so they are legalized first.
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# Delay stages ahead of the early side while the larger gap shrinks. Slice
# stages are spaced along the line from the clock port to the root, so
# that they also repeat the wire down the spine. Top stages sit at the
# port, ahead of the tree builder's roots.
lassign [pge_centre [[$block findBTerm clk] getBBox]] port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
set top_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $root && ![$iterm isOutputSignal]} {
        lappend top_loads $iterm
    }
}
set stage_masters {slice BUFx4_ASAP7_75t_L top BUFx24_ASAP7_75t_L}
set stages {slice {} top {}}
set gaps [pge_slice_gaps $registers $slice_pins $insertion]
while {[llength [dict get $stages slice]] + [llength [dict get $stages top]] < 24} {
    set side [expr {[lindex $gaps 0] + [lindex $gaps 1] > 0 ? "slice" : "top"}]
    set chain [dict get $stages $side]
    if {[llength $chain]} {
        set loads [list [[$block findInst [lindex $chain 0]] findITerm A]]
    } elseif {$side eq "slice"} {
        set loads [list [$root findITerm A]]
    } else {
        set loads $top_loads
    }
    set name slice_clock_delay_[expr {[llength [dict get $stages slice]] + [llength [dict get $stages top]]}]
    set stage [pge_clock_buffer $name [dict get $stage_masters $side] $port_x $port_y $port_net $loads]
    global_connect
    set new_gaps [pge_slice_gaps $registers $slice_pins $insertion]
    if {[pge_worst_gap $new_gaps] >= [pge_worst_gap $gaps]} {
        # Take the stage out again
        set output [[$stage findITerm Y] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        break
    }
    dict set stages $side [linsert $chain 0 $name]
    set gaps $new_gaps
}
set chain [dict get $stages slice]
set count [llength $chain]
for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / ($count + 1.0)}]
    set x [expr {round(($port_x + ($root_x - $port_x) * $fraction) * $dbu)}]
    set y [expr {round(($port_y + ($root_y - $port_y) * $fraction) * $dbu)}]
    [$block findInst [lindex $chain $index]] setLocation $x $y
}
set gaps [pge_slice_gaps $registers $slice_pins $insertion]
puts [format "post_cts_top: slices %.1f ps (slow) and %.1f ps (fast) early against the top registers at %.1f ps, %d delay stages on the slice side and %d on the top side" \
    {*}$gaps [pge_mean_arrival $registers] $count [llength [dict get $stages top]]]

source $::env(PGE_SCRIPTS)/post_cts.tcl
