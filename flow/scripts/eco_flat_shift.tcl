# ---------------------------------------------------------------------
# eco_flat_shift.tcl  Port budgets from flat timing's mean clock arrival
# ---------------------------------------------------------------------

# Sourced by eco.tcl in the top's eco and touch-up passes that set
# PGE_ECO_FLAT_SHIFT_P<pass>, after the flow's constraints.
#
# The port budgets count from the mean clock arrival at the registers.
# This session sees each slice as one cell, so its mean (the flow's
# reference pin) counts the top's registers alone; flat timing
# (scripts/flat_timing) counts the slices' registers as well. The setting
# gives the flat mean less the top's at each corner of the session, in ps,
# as CORNER:PS,CORNER:PS (measured in flat sessions on the top's database
# after its first eco pass; see the run table). The repairs must meet the
# budgets from both means at every corner: an input's data may come as
# early as the earlier mean and as late as the later one, after its budget,
# and an output's data must leave by the earlier mean and hold until the
# later one.
#
# OpenSTA keeps one reference pin for a port and clock edge, shared by its
# minimum and maximum delays; it launches an input's hold path from the
# pin's early clock arrival and its setup path from the late one, and
# checks an output's setup against the early arrival and its hold against
# the late one. The two means are stood for by two register clock pins:
# the flow's own reference pin (at_mean_arrival, nearest the top's mean)
# and the one whose arrival lies nearest the flat mean at every corner,
# which is how flat timing chooses its own. At each corner the targets are
# then the earlier of the two pins' early arrivals and the later of their
# late arrivals. The inputs count from the register clock pin whose early
# arrival lies nearest the earlier target at every corner, the outputs
# from the one whose late arrival lies nearest the later target, and each
# delay holds that pin's own offset from its target:
#
#   input  minimum  min over corners (earlier target - pin's early)
#   input  maximum  budget + max over corners (later target - pin's late)
#   output minimum  min over corners (pin's late - later target)
#   output maximum  budget + max over corners (pin's early - earlier target)
#
# The minimum delays, which hold repair reads at every corner, thus take
# each corner's own offset, within the distance of the chosen pin from its
# targets (printed). A maximum delay takes the largest of the corners'
# offsets, which is its own at the corner of the widest gap between the
# means and tighter at the others: on run r31's figures (slow -28.7 ps,
# fast -9.1 ps) the setup budgets are each corner's own at SS and about
# 15 ps tighter at FF. Every value is also at least the flow's own from
# its pin (-add_delay keeps the tighter one), so nothing that the flow's
# constraints hold is eased. scan_in's setup paths, false in func mode,
# keep the top's own mean; rst_n, test_mode and scan_en are not timed on
# core_clk. The written 5_route.sdc keeps these constraints, and only the
# flow's final report reads it.

# {pin {corner {early late}}} in ps, for the register clock pins of
# core_clk that ::clock_arrival::measure found
proc eco_flat_latencies {pins} {
    set found {}
    dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        set times {}
        foreach side {min max} {
            dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
                lassign $key clock corner mark
                if {$clock ne "core_clk" || $mark ne $edge} continue
                dict set times $corner $side [sta::time_sta_ui $seconds]
            }
        }
        set entry {}
        dict for {corner seconds} $corners {
            if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
                error "eco: no early and late arrival of core_clk at [get_full_name $pin] at $corner"
            }
            dict set entry $corner [list [dict get $times $corner min] [dict get $times $corner max]]
        }
        dict set found $pin $entry
    }
    return $found
}

# The pin of latencies whose arrival (0 early, 1 late, mid for their
# mean) lies nearest the targets ({corner ps}) at every corner:
# {pin {corner ps} distance}
proc eco_flat_reference {latencies which targets} {
    set ranked {}
    dict for {pin corners} $latencies {
        set times {}
        set distance 0.0
        dict for {corner pair} $corners {
            set time [expr {$which eq "mid" ? ([lindex $pair 0] + [lindex $pair 1]) / 2.0 : [lindex $pair $which]}]
            dict set times $corner $time
            set distance [expr {max($distance, abs($time - [dict get $targets $corner]))}]
        }
        lappend ranked [list $distance [get_full_name $pin] $pin $times]
    }
    if {![llength $ranked]} {
        error "eco: no register clock pin of core_clk to count the flat budgets from"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance name pin times
    return [list $pin $times $distance]
}

# One arrival (0 early, 1 late) of a pin at each corner: {corner ps}
proc eco_flat_arrival {latencies pin which} {
    return [dict map {corner pair} [dict get $latencies $pin] { lindex $pair $which }]
}

# Largest (max) or smallest (min) over the corners of a - b
proc eco_flat_extreme {side a b} {
    set values {}
    dict for {corner time} $a {
        lappend values [expr {$time - [dict get $b $corner]}]
    }
    return [tcl::mathfunc::$side {*}$values]
}

proc eco_flat_port_shift {setting} {
    set offsets {}
    foreach item [split $setting ,] {
        if {![regexp {^(\w+):(-?[0-9]+(\.[0-9]+)?)$} $item -> corner ps]} {
            error "eco: flat shift '$item' is not CORNER:PS"
        }
        dict set offsets $corner $ps
    }
    lassign [::clock_arrival::measure core_clk] name pins means
    if {![dict size $means]} {
        error "eco: core_clk has no propagated clock arrival to count the flat budgets from"
    }
    if {[lsort [dict keys $offsets]] ne [lsort [dict keys $means]]} {
        error "eco: the flat shift names the corners [dict keys $offsets], the session has [dict keys $means]"
    }
    set latencies [eco_flat_latencies $pins]
    set flat_means [dict map {corner seconds} $means {
        expr {[sta::time_sta_ui $seconds] + [dict get $offsets $corner]}
    }]
    set top_pin [lindex [at_mean_arrival core_clk] end]
    lassign [eco_flat_reference $latencies mid $flat_means] flat_pin flat_mid flat_distance
    set earlier {}
    set later {}
    dict for {corner pair} [dict get $latencies $top_pin] {
        lassign $pair top_early top_late
        lassign [dict get $latencies $flat_pin $corner] flat_early flat_late
        dict set earlier $corner [expr {min($top_early, $flat_early)}]
        dict set later $corner [expr {max($top_late, $flat_late)}]
    }
    lassign [eco_flat_reference $latencies 0 $earlier] in_pin in_early in_distance
    lassign [eco_flat_reference $latencies 1 $later] out_pin out_late out_distance
    set in_late [eco_flat_arrival $latencies $in_pin 1]
    set out_early [eco_flat_arrival $latencies $out_pin 0]

    # Input and output ports on core_clk with their budgets (pge_top.flow.sdc)
    set general [expr {0.50 * [clock_period core_clk]}]
    set budgets [list {pair_*} pair_ready 400 {payload_ready} {payload_*} 450 \
                      {axi_*} {axi_*} 550 {bist_start} {bist_done bist_fail status_error} $general \
                      {scan_in*} {scan_out*} $general]
    set in_min [eco_flat_extreme min $earlier $in_early]
    set in_max [eco_flat_extreme max $later $in_late]
    set in_max_top [eco_flat_extreme max [eco_flat_arrival $latencies $top_pin 1] $in_late]
    set out_min [eco_flat_extreme min $out_late $later]
    set out_max [eco_flat_extreme max $out_early $earlier]
    set inputs 0
    set outputs 0
    foreach {in_patterns out_patterns budget} $budgets {
        set in_ports [input_ports {*}$in_patterns]
        set out_ports [output_ports {*}$out_patterns]
        set extra [expr {$in_patterns eq "scan_in*" ? $in_max_top : $in_max}]
        set_input_delay -clock core_clk -reference_pin $in_pin -add_delay -max [expr {$budget + $extra}] $in_ports
        set_input_delay -clock core_clk -reference_pin $in_pin -add_delay -min $in_min $in_ports
        set_output_delay -clock core_clk -reference_pin $out_pin -add_delay -max [expr {$budget + $out_max}] $out_ports
        set_output_delay -clock core_clk -reference_pin $out_pin -add_delay -min $out_min $out_ports
        incr inputs [llength $in_ports]
        incr outputs [llength $out_ports]
    }
    dict for {corner mean} $means {
        puts [format "eco: flat budgets at %s: means %.1f ps (top) and %.1f ps (flat, %s at %.1f ps);\
                      top's pin early %.1f late %.1f ps, flat's early %.1f late %.1f ps" \
                  $corner [sta::time_sta_ui $mean] [dict get $flat_means $corner] \
                  [get_full_name $flat_pin] [dict get $flat_mid $corner] \
                  {*}[dict get $latencies $top_pin $corner] {*}[dict get $latencies $flat_pin $corner]]
    }
    puts [format "eco: flat budgets on %d inputs from %s (%.1f ps from the earlier target)\
                  and %d outputs from %s (%.1f ps from the later target); delays beyond the\
                  budgets: input min %.1f max %+.1f (scan_in %+.1f), output min %.1f max %+.1f ps" \
              $inputs [get_full_name $in_pin] $in_distance \
              $outputs [get_full_name $out_pin] $out_distance \
              $in_min $in_max $in_max_top $out_min $out_max]
}
