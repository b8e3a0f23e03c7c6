# ---------------------------------------------------------------------
# balance_cts_top.tcl  Top clock gates balanced to the free tree
# ---------------------------------------------------------------------

# Sourced by post_cts_top.tcl after clock_sinks.tcl, whose procedures it
# uses.

# Register clock pins below a clock gate: its output net and the nets of
# the buffers under it
proc pge_gated_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        lappend pins {*}[pge_register_pins $net]
        foreach iterm [pge_buffer_loads $net] {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $pins
}

proc pge_mean_property {iterms property} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [get_pins [pge_pin_name $iterm]] $property]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# The tree builder balances each clock gate as one sink and builds the tree
# below its output afterwards, so the gated registers come early: at the
# top, all 130 gates' registers (4,554 of 6,345) came 21 to 62 ps before
# the free tree's at the fast corner (placement estimate on run r15's
# trial tree). Each gate gets delay stages of master ahead of its clock
# input, one a round, while the larger of its registers' gaps to the free
# registers' mean at the two corners (late arrivals at the slow corner,
# early ones at the fast corner) shrinks. Returns the stages inserted.
proc pge_gate_gap {gate_registers free_slow free_fast} {
    set slow [expr {$free_slow - [pge_mean_property $gate_registers arrival_max_rise]}]
    set fast [expr {$free_fast - [pge_mean_property $gate_registers arrival_min_rise]}]
    return [list $slow $fast [expr {abs($slow) > abs($fast) ? $slow : $fast}]]
}

proc pge_balance_gated_branches {master {rounds 8}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gates {}
    set gated_count 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set registers [pge_gated_registers $inst]
            if {[llength $registers]} {
                lappend gates $inst $registers
                incr gated_count [llength $registers]
            }
        }
    }
    set free {}
    foreach net [$block getNets] {
        set registers [pge_register_pins $net]
        if {[llength $registers] && [pge_ungated $net]} {
            lappend free {*}$registers
        }
    }
    if {![llength $free] || ![llength $gates]} {
        error "clock_sinks: [llength $free] free registers and [expr {[llength $gates] / 2}] gates to balance"
    }

    # gate name -> {last stage, gap before it}, for the gates still open
    set open [dict create]
    foreach {gate registers} $gates {
        dict set open [$gate getName] {}
    }
    set inserted 0
    set serial 0
    set before {}
    for {set round 0} {$round <= $rounds && [dict size $open]} {incr round} {
        estimate_parasitics -placement
        set free_slow [pge_mean_property $free arrival_max_rise]
        set free_fast [pge_mean_property $free arrival_min_rise]
        set still_open [dict create]
        foreach {gate registers} $gates {
            set name [$gate getName]
            if {![dict exists $open $name]} continue
            lassign [pge_gate_gap $registers $free_slow $free_fast] slow fast gap
            if {$round == 0} {
                lappend before [expr {abs($gap)}]
            }
            set last [dict get $open $name]
            if {[llength $last] && abs($gap) >= abs([lindex $last 1])} {
                # The last stage did not help: it is taken out again
                set buffer [lindex $last 0]
                set output [[$buffer findITerm Y] getNet]
                set clock  [$gate findITerm CLK]
                set input  [[$buffer findITerm A] getNet]
                $clock disconnect
                $clock connect $input
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr inserted -1
                continue
            }
            if {min($slow, $fast) <= 0 || $round == $rounds} {
                continue
            }
            set clock [$gate findITerm CLK]
            lassign [pge_centre [$gate getBBox]] x y
            set buffer [pge_clock_buffer gate_delay_$serial $master \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock getNet] [list $clock]]
            incr serial
            incr inserted
            dict set still_open $name [list $buffer $gap]
        }
        set open $still_open
        global_connect
    }

    estimate_parasitics -placement
    set free_slow [pge_mean_property $free arrival_max_rise]
    set free_fast [pge_mean_property $free arrival_min_rise]
    set after {}
    foreach {gate registers} $gates {
        lappend after [expr {abs([lindex [pge_gate_gap $registers $free_slow $free_fast] 2])}]
    }
    puts [format "clock_sinks: %d gates with %d registers against %d free registers: %d delay stages of %s, worst gap %.1f ps before, %.1f ps after" \
        [expr {[llength $gates] / 2}] $gated_count [llength $free] $inserted $master \
        [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]
    return $inserted
}
