# ---------------------------------------------------------------------
# eco_flat_shift.tcl  Port budgets from flat timing's mean clock arrival
# ---------------------------------------------------------------------

# Sourced by eco.tcl in the top's eco and touch-up passes that set
# PGE_ECO_FLAT_SHIFT_P<pass>.

# The port budgets count from the mean clock arrival at the registers.
# Flat timing (scripts/flat_timing) counts the slices' registers into that
# mean, and this session, which sees each slice as one cell, counts the
# top's alone. setup_ps and hold_ps are the flat mean less the top's, at
# SS (late arrivals) and FF (early arrivals). On run r27 the flat mean came
# 12.8 ps after the top's at SS and 35.6 ps after it at FF, so that flat
# timing read payload_ready into u_output_stage/payload_data[42] at
# -6.9 ps where the top's sign-off read +5.8 ps, and scan_out[33]'s hold
# at -3.4 ps. On run r31's first eco pass it came 28.7 ps before the
# top's at SS and 9.1 ps before it at FF, since the top's tree now clocks
# the slices early. A later flat mean delays the outside: the inputs'
# maximum delays rise by setup_ps and the outputs' minimum delays fall by
# hold_ps. An earlier one brings the outside forward: the outputs'
# maximum delays rise by -setup_ps and the inputs' minimum delays fall by
# -hold_ps. Each is a further constraint beside the flow's (-add_delay),
# so that the repairs meet both means; the sides that the shift eases keep
# the flow's constraints. The budgets are those of pge_top.flow.sdc.
# scan_in's setup paths, false in func mode, rst_n and the test inputs are
# left out. The written 5_route.sdc keeps these constraints, and only the
# flow's final report reads it.
proc eco_flat_port_shift {setting} {
    lassign [split $setting /] setup_ps hold_ps
    set outside [at_mean_arrival core_clk]
    set general [expr {0.50 * [clock_period core_clk]}]
    set budgets [list {pair_*} pair_ready 400 {payload_ready} {payload_*} 450 \
                      {axi_*} {axi_*} 550 {bist_start} {bist_done bist_fail status_error scan_out*} $general]
    set count 0
    foreach {inputs outputs budget} $budgets {
        set in_ports [input_ports {*}$inputs]
        set out_ports [output_ports {*}$outputs]
        if {[llength $in_ports] == 0 || [llength $out_ports] == 0} {
            error "eco: no port matches $inputs or $outputs"
        }
        if {$setup_ps > 0} {
            set_input_delay {*}$outside -add_delay -max [expr {$budget + $setup_ps}] $in_ports
            incr count [llength $in_ports]
        } elseif {$setup_ps < 0} {
            set_output_delay {*}$outside -add_delay -max [expr {$budget - $setup_ps}] $out_ports
            incr count [llength $out_ports]
        }
    }
    if {$hold_ps > 0} {
        set ports [all_outputs]
        set_output_delay {*}$outside -add_delay -min [expr {-$hold_ps}] $ports
    } else {
        set ports [input_ports pair_* payload_ready axi_* bist_start scan_in*]
        if {$hold_ps < 0} {
            set_input_delay {*}$outside -add_delay -min $hold_ps $ports
        }
    }
    puts "eco: flat mean $setup_ps ps (SS) and $hold_ps ps (FF) from the top's:\
          $count ports' maximum delays and [llength $ports] ports' minimum delays\
          shifted ($outside)"
}
