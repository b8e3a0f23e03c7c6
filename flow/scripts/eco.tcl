# ---------------------------------------------------------------------
# eco.tcl  Timing repair and incremental routing on the routed database
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints of placement, which name no reference pin; the flow's
# file is read after the extraction below (eco_constraints). A later pass
# in a session of its own starts from the database that the earlier one
# wrote (PGE_ECO_INPUT, PGE_ECO_FIRST, PGE_ECO_STAGE_DRC).
set first_pass [expr {[info exists ::env(PGE_ECO_FIRST)] ? $::env(PGE_ECO_FIRST) : 1}]
load_design [expr {[info exists ::env(PGE_ECO_INPUT)] ? $::env(PGE_ECO_INPUT) : "5_3_fillcell.odb"}] 3_place.sdc

# The detailed route repeats exactly only at one thread count
if {[env_var_exists_and_non_empty PGE_ECO_THREADS]} {
    set_thread_count $::env(PGE_ECO_THREADS)
}

# The port budgets count from the registers' mean clock arrival, which
# the flow's constraints find by a reference pin. 5_route.sdc holds the
# pins that the tree stage chose on its estimate of the wires; on run
# r18's top the extracted routes moved the mean, and this stage read hold
# met (+2.5 ps) where sign-off read -7.5 ps on 36 payload_ready paths and
# scan_out[29] 13.7 ps late. The flow's file is therefore read once the
# extracted parasitics are in, as post_cts.tcl reads it behind the tree.
# Reading it on top of 5_route.sdc crashes the timer
# (enqueueRefPinInputDelays), so the session starts from placement's
# constraints, which name no reference pin.
proc eco_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(PGE_FLOW_DIR)/constraints/$::env(DESIGN_NAME).flow.sdc
    set_propagated_clock [all_clocks]
    # PGE_ECO_FLAT_SHIFT_P<pass>, read by the session of that pass: the
    # port budgets counted from flat timing's mean clock arrival as well
    # (eco_flat_shift.tcl, which only the top's stages read and hash)
    if {[info exists ::env(PGE_ECO_FLAT_SHIFT_P$::first_pass)]} {
        source $::env(PGE_FLOW_DIR)/scripts/eco_flat_shift.tcl
        eco_flat_port_shift $::env(PGE_ECO_FLAT_SHIFT_P$::first_pass)
    }
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# Extraction orders every wire again and drops the detailed router's
# patches (64,900 minimum-area and end-cap rectangles on run r15's slice),
# and a database written after it had lost them all: sign-off's routing
# check then read 15,076 M2 minimum-area markers, and its deck 9,281 V1
# end-cap markers, on a route that the router held to 5 violations. The
# extraction therefore runs in a session of its own on a copy of the
# database, and this session reads its SPEF.
proc eco_extract {stem} {
    global results
    set copy $results/${stem}_rc.odb
    set script $results/${stem}_rc.tcl
    write_db $copy
    set handle [open $script w]
    puts $handle [list read_db $copy]
    puts $handle [list define_process_corner -ext_model_index 0 X]
    puts $handle [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $handle [list write_spef $results/$stem.spef]
    close $handle
    file delete -force $results/$stem.spef
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
    file delete $copy $script
    if {![file exists $results/$stem.spef]} {
        error "eco: the extraction wrote no $results/$stem.spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $results/$stem.spef
    }
}

# Patch rectangles of the detailed router in the routed wires
proc eco_patch_count {} {
    set count 0
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_RECT} { incr count }
        }
    }
    return $count
}

proc eco_report {label} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
    set figures {}
    foreach value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
                       [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {
        lappend figures [sta::format_time $value 1]
    }
    puts [format "eco: %-6s setup %8s %10s  hold %7s %9s  slew %5d  cap %3d  fanout %3d" \
              $label {*}$figures [sta::max_slew_violation_count] \
              [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 1 -digits 1
        report_checks -corner $corner -path_delay min -group_path_count 1 -digits 1
    }
}

# repair_timing can leave hold misses that it no longer works on
# (RSZ-0064; at the top after the tree, scan-in pins 70 ps short). A buffer
# goes in front of one pin of each such endpoint's shortest path: the last
# pin on it, counting back from the endpoint, whose setup slack is over
# 100 ps (the buffer adds about 25 ps at the slow corner), else its pin
# of most setup slack if that is over 50 ps, up to six rounds. Buffering at the endpoint alone (runs r12 to
# r17) left the misses where the short path joins a long one ahead of
# the register: in run r17 the top's quarter_valid_q registers took the
# gated bit_q registers' short paths and fetch_row_q's long ones through
# the same OR tree, at -6.5 ps of setup, and kept -10.7 ps of hold.
proc eco_hold_buffers {} {
    set cell $::env(PGE_ECO_HOLD_CELL)
    set target [expr {[info exists ::env(PGE_ECO_HOLD_TARGET)] ? $::env(PGE_ECO_HOLD_TARGET) : 0}]
    set count 0
    for {set round 1} {$round <= 6} {incr round} {
        # The paths are freed once the setup slack is asked for, so the
        # pins of each shortest path are collected first.
        set paths {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $target \
                              -group_path_count 5000 -endpoint_path_count 1] {
            set points {}
            foreach point [get_property $path_end points] {
                lappend points [get_property $point pin]
            }
            lappend paths $points
        }
        set pins {}
        set left 0
        foreach points $paths {
            set chosen {}
            set best {}
            set best_slack 50
            # The first point is the start: a register's clock pin or a port
            foreach pin [lreverse [lrange $points 1 end]] {
                if {[get_property $pin is_port]} break
                if {[get_property $pin direction] ne "input"} continue
                set slack [get_property $pin slack_max]
                if {$slack >= 100} {
                    set chosen $pin
                    break
                }
                if {$slack > $best_slack} {
                    set best_slack $slack
                    set best $pin
                }
            }
            # Else the pin of most setup slack, if it has over 50 ps
            if {$chosen eq {}} {
                set chosen $best
            }
            if {$chosen eq {}} {
                incr left
                continue
            }
            dict set pins [get_full_name $chosen] $chosen
        }
        if {[dict size $pins] == 0} break
        dict for {name pin} $pins {
            incr count
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        }
        puts "eco: hold round $round, [dict size $pins] pins buffered, $left paths without a pin of over 50 ps of setup slack"
    }
    puts "eco: $count hold buffers inserted ahead of single pins"
}

# Clock drivers whose register pins pass limit ps of slew at the slow
# corner are sized up to master. On run r18's slice the gated branches of
# u_wait_queue left 14 pins at up to 65.9 ps at the typical corner (limit
# 60 ps), 73.6 ps at the slow one, behind BUFx8 leaves with sinks up to
# 33 um away; BUFx16f took the worst to 63.0 ps slow, about 56 ps typical.
proc eco_clock_drivers {master limit} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
        if {[get_property $pin slew_max] <= $limit} continue
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[string match BUF* [[$cell getMaster] getName]]} {
            dict set drivers [$cell getName] $cell
        }
    }
    set sized 0
    dict for {name cell} $drivers {
        if {[[$cell getMaster] getName] eq $master} continue
        replace_cell [get_cells [string map {\\ {}} $name]] $master
        incr sized
    }
    puts "eco: $sized clock drivers sized to $master for clock slew over $limit ps"
}

# Drivers of clock nets whose buffer inputs pass limit ps of slew at the
# slow corner are sized up to master. On run r18's top the last of the
# slices' delay stages (BUFx4) drove the long wire to slice_clock_root,
# whose input came to 357 ps at SS against the 320 ps limit.
proc eco_clock_net_drivers {master limit} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
            set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/A]
            if {[get_property $pin slew_max] > $limit} {
                dict set drivers [$cell getName] $cell
                break
            }
        }
    }
    set sized 0
    dict for {name cell} $drivers {
        if {[[$cell getMaster] getName] eq $master} continue
        puts "eco: clock net driver $name ([[$cell getMaster] getName]) sized to $master"
        replace_cell [get_cells [string map {\\ {}} $name]] $master
        incr sized
    }
    puts "eco: $sized clock net drivers sized to $master for buffer input slew over $limit ps"
}

# Buffers that drive a pin over the slew limit on the extracted wires are
# sized up to BUFx6f of their own threshold voltage, and BUFx6f to BUFx12f.
# The repair of slew estimates every net that it checks from placement: on
# run r19's first slice trial u_writer/place5998 (BUFx2) drove 40 um of
# wire to u_writer/wire8390, whose input came to 365 ps at SS on the
# extracted wires, and two passes of the repair left it there; in run
# r19a the first pass's own repeater u_writer/wire8393 (BUFx6f) left
# u_writer/place6111/A over the limit after the second.
proc eco_slew_drivers {} {
    set file [file join $::env(REPORTS_DIR) eco_slew_violators.rpt]
    report_check_types -max_slew -violators -verbose > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set drivers [dict create]
    set others 0
    foreach {- name} [regexp -all -inline -line {^Pin (\S+) } $text] {
        set driver {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
            if {[get_property $pin direction] eq "output"} { set driver $pin }
        }
        if {$driver eq {}} { incr others; continue }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master -> drive vt] || $drive >= 12} {
            puts "eco: $name over the slew limit, driven by [get_full_name $inst] ($master), not sized"
            incr others
            continue
        }
        dict set drivers [get_full_name $inst] [expr {$drive < 6 ? "BUFx6f" : "BUFx12f"}]_ASAP7_75t_$vt
    }
    dict for {name master} $drivers {
        puts "eco: [get_full_name [get_cells $name]] sized to $master for slew"
        replace_cell [get_cells $name] $master
    }
    puts "eco: [dict size $drivers] buffers sized for slew on the extracted wires, $others pins over the limit left to the repair"
}

# Registers on port paths: those that a timing path from an input port
# (clocks aside) ends at, or that one to an output port starts from,
# through any logic. Run r18's eco stage followed buffers and inverters
# alone and took 2 of the top's 22 output-stage registers that sign-off
# counted over 50 ps from the mean (u_output_stage/queue_data_q reaches
# payload_data through the output multiplexer).
# scan_en and test_mode are held by case analysis in mode func, so their
# fan-out, every scan flop, is left out.
proc eco_port_registers {} {
    set names [dict create]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} { lappend inputs $port }
    }
    set cells [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} { dict set names [$inst getName] 1 }
    }
    return $names
}

# Largest distance of latencies {corner ps} from the means {corner ps}
proc eco_gap {times mean_ps} {
    set gap 0.0
    dict for {corner ps} $times {
        set gap [expr {max($gap, abs($ps - [dict get $mean_ps $corner]))}]
    }
    return $gap
}

# Port registers clocked more than limit ps from the mean of all
# registers at a corner move to the nearest leaf net of the same tree
# whose registers lie nearer the mean (run r18's slice: u_bist/done
# 66.1 ps late, against 50 ps). Its whole subtree was late, so leaves up
# to 40 um away are taken; the nearest ones within 20 um left it 56 ps
# late on a trial. Latencies are those that the port budgets count from:
# each register's active edge, midway between early and late, at each
# corner, as the constraints' clock arrival helper measures them. Run
# r18's top measured the slow corner's late arrivals here and moved 2
# registers, while 22 were over 50 ps by sign-off's count.
# A leaf takes at most per_leaf registers: on run r19's top, with the
# output stage's leaves 45 to 62 ps late, 197 registers went to the one
# leaf nearest the mean (clknet_leaf_87_clk_regs), which would have made
# it late in turn.
# With target_ps, the nearest leaf within the radius whose registers lie
# within target_ps of the mean is taken instead of the one nearest the
# mean: on run r19's final top, 187 port registers lay over 45 ps from the
# mean, 111 of them had a leaf under 25 ps within 40 um and all of them
# within 60 um, and the leaves nearest the mean were soon full.
proc eco_port_clock_leaves {clock limit radius_um per_leaf {target_ps {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "eco: no clock arrival measured for $clock"
    }
    # Register -> {corner ps}, leaf net -> corner -> {ps ...}
    set arrival [dict create]
    set leaves [dict create]
    dict for {pin corners} $pins {
        set clock_iterm [sta::sta_to_db_pin $pin]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set inst [$clock_iterm getInst]
        set leaf [[$clock_iterm getNet] getName]
        set times {}
        dict for {corner time} $corners {
            set ps [expr {$time * 1e12}]
            dict set times $corner $ps
            dict lappend leaves $leaf $corner $ps
        }
        dict set arrival [$inst getName] [list $clock_iterm $times]
    }
    set mean_ps [dict map {corner value} $means { expr {$value * 1e12} }]
    # Mean of each leaf at each corner
    set leaf_times [dict create]
    dict for {leaf corners} $leaves {
        set sums [dict create]
        foreach {corner ps} $corners { dict lappend sums $corner $ps }
        dict set leaf_times $leaf [dict map {corner values} $sums {
            expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    }
    set port_registers [eco_port_registers]
    puts "eco: [dict size $port_registers] registers on port paths"
    set moved 0
    set taken [dict create]
    dict for {name entry} $arrival {
        lassign $entry clock_iterm times
        set own_gap [eco_gap $times $mean_ps]
        if {$own_gap <= $limit} continue
        set inst [$block findInst $name]
        if {![dict exists $port_registers $name]} continue
        set net [$clock_iterm getNet]
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
            puts [format "eco: port register %s %.1f ps from the mean, on %s, not a leaf" $name $own_gap [$net getName]]
            continue
        }
        lassign [$inst getLocation] x y
        set best {}
        set best_gap $own_gap
        set best_distance {}
        dict for {leaf times} $leaf_times {
            if {![regexp "^clknet_leaf_\[0-9\]+_[string map {[ \\[ ] \\]} $root]\$" $leaf]} continue
            if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= $per_leaf} continue
            set driver [[$block findNet $leaf] getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance > $radius_um * $dbu} continue
            set gap [eco_gap $times $mean_ps]
            if {$target_ps ne {}} {
                if {$gap < $target_ps && ($best_distance eq {} || $distance < $best_distance)} {
                    set best_distance $distance
                    set best_gap $gap
                    set best $leaf
                }
            } elseif {$gap < $best_gap} {
                set best_gap $gap
                set best $leaf
            }
        }
        if {$best eq {}} {
            puts [format "eco: port register %s %.1f ps from the mean, no nearer leaf" $name $own_gap]
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect [$block findNet $best]
        dict incr taken $best
        incr moved
        puts [format "eco: port register %s %.1f ps from the mean, moved from %s to %s (%.1f ps)" \
            $name $own_gap [$net getName] $best $best_gap]
    }
    puts "eco: $moved port registers moved to another leaf"
}

# Clock wires on the way to late port registers get a repeater. On run
# r20's final top the output stage's registers in the gap between the
# east slices came 52 to 59 ps after the mean of all registers at TT and
# FF (limit 50 ps), behind clknet_2_2_0_clk_regs, which ran 130 um on M4
# and M5 from clkbuf_2_2_0_clk_regs to the repeater wire12195: 65 ps of
# wire delay at SS on the extracted wires, of about 190 ps from the tree's
# root to the registers. Registers whose arrival lies over limit ps after
# the mean of all registers at a corner are followed up their clock path,
# and each sink on it whose wire delay (the arrival at the sink pin less
# that at the driver's output, at SS) exceeds wire_ps gets a buffer of
# master midway between its driver and itself, which drives it alone.
# Halving a wire quarters its own delay; the buffer adds about 15 ps at
# SS. A trial that routed such nets again on M6 and M7 by an incremental
# global route left their guides on M4 and M5.
proc eco_clock_repeaters {clock limit wire_ps master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "eco: no clock arrival measured for $clock"
    }
    set mean_ps [dict map {corner value} $means { expr {$value * 1e12} }]
    set port_registers [eco_port_registers]
    set sinks [dict create]
    set seen [dict create]
    set late 0
    dict for {pin corners} $pins {
        set clock_iterm [sta::sta_to_db_pin $pin]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        if {![dict exists $port_registers [[$clock_iterm getInst] getName]]} continue
        set over 0
        dict for {corner time} $corners {
            if {$time * 1e12 - [dict get $mean_ps $corner] > $limit} { set over 1 }
        }
        if {!$over} continue
        incr late
        set iterm $clock_iterm
        for {set depth 0} {$depth < 24} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$iterm getId]]} break
            dict set seen [$iterm getId] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set sink_pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            set driver_pin [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
            set wire [expr {[get_property $sink_pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise]}]
            if {$wire > $wire_ps} {
                dict set sinks [$iterm getId] [list $iterm $driver $wire]
            }
            set iterm [[$driver getInst] findITerm A]
            if {$iterm eq "NULL"} break
        }
    }
    set count 0
    dict for {id entry} $sinks {
        lassign $entry iterm driver wire
        set net [$iterm getNet]
        set a [[$driver getInst] getBBox]
        set b [[$iterm getInst] getBBox]
        set x [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4}]
        set y [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4}]
        set name "eco_clock_repeater_$count"
        while {[$block findInst $name] ne "NULL"} { set name "${name}_" }
        set inst [odb::dbInst_create $block $master $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        $new_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $new_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr count
        puts [format "eco: %s (%s) on %s, %.1f ps of wire from %s to %s" $name $master_name [$net getName] \
                  $wire [[$driver getInst] getName] [[$iterm getInst] getName]]
    }
    puts "eco: $late port registers over $limit ps after the mean, $count clock repeaters for wires over $wire_ps ps on their way"
}

# Delay cells on failing setup paths come out where the hold slack
# through them, less their own delay at the fast corner, stays over
# margin ps. The setup repair's own buffer removal leaves them (run r20:
# payload_ready reached u_output_stage's queue registers through two
# HB4xp67 cells, 243 ps at SS, and missed setup by 13.2 ps, while the
# registers' clock now comes earlier, eco_clock_repeaters). One cell goes
# at a time, so that the next one is judged on the timing without it. A
# port's net keeps its cell.
proc eco_unneeded_delay_cells {margin} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                          -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[string match HB* [get_property $cell ref_name]]} {
                dict set candidates [get_full_name $cell] 1
            }
        }
    }
    set removed 0
    foreach name [dict keys $candidates] {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} continue
        set out [get_pins -of_objects $cell -filter "direction==output"]
        set in  [get_pins -of_objects $cell -filter "direction==input"]
        set hold [get_property $out slack_min]
        set delay [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                             [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
        if {![string is double -strict $hold] || $hold - $delay <= $margin} continue
        # By the database: remove_buffers inside the incremental global
        # route stops on GRT-0703 in merging the two nets' routes.
        set inst [sta::sta_to_db_inst $cell]
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        set source [$input getNet]
        set source_module [$input getModNet]
        set sink [$output getNet]
        if {$source eq "NULL" || $sink eq "NULL" || [$sink getBTermCount] > 0 || [$source getBTermCount] > 0} continue
        set loads {}
        foreach iterm [$sink getITerms] {
            if {$iterm ne $output} { lappend loads $iterm }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
            if {$source_module ne "NULL"} { $iterm connect $source_module }
        }
        $input disconnect
        $output disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $sink
        incr removed
        puts [format "eco: delay cell %s removed, hold slack %.1f ps through it, %.1f ps of delay" $name $hold $delay]
    }
    puts "eco: $removed of [dict size $candidates] delay cells on failing setup paths removed"
}

# Named nets get a buffer at a given point, which drives all their
# loads: specs are NET@X,Y in um. A net whose global route crosses a
# slice's corner from the gap between two slices into the channel is
# split at the gap's mouth, so that each part routes in the open.
proc eco_split_nets {specs master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set count 0
    foreach spec $specs {
        if {![regexp {^(.+)@([0-9.]+),([0-9.]+)$} $spec -> name x y]} {
            error "eco: split '$spec' is not NET@X,Y"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name to split"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {![llength $loads] || [$net getBTermCount] > 0} {
            error "eco: net $name has no loads to split off, or a port"
        }
        set base "eco_split_$count"
        while {[$block findInst $base] ne "NULL"} { set base "${base}_" }
        set inst [odb::dbInst_create $block $master $base]
        set new_net [odb::dbNet_create $block "${base}_net"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr count
        puts "eco: $name split by $base ($master_name) at ($x, $y) um, [llength $loads] loads behind it"
    }
}

# Named clock buffers move to the centre of their sinks, given as
# NAME,NAME. On run r21's top the output stage's branch buffers wire12195
# and wire12194 (9 and 7 leaves) stood 55 and 65 um west of their leaves,
# and the 271 port registers behind them came up to 53.1 ps (SS) and
# 59.3 ps (FF) after the mean. Moved on a copy of r21's route, routed
# again and extracted (trial r21-t1), they came to 38.7 and 41.4 ps.
proc eco_clock_buffer_moves {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach name [split $names ,] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no clock buffer $name to move"
        }
        set output [$inst findITerm Y]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            error "eco: $name drives no clock net"
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$count} {
            error "eco: clock buffer $name has no sinks"
        }
        set box [$inst getBBox]
        set x [expr {$sum_x / $count - [$box getDX] / 2}]
        set y [expr {$sum_y / $count - [$box getDY] / 2}]
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
        $inst setLocation $x $y
        incr moved
        puts [format "eco: clock buffer %s moved %.1f um to the centre of its %d sinks" $name $distance $count]
    }
    puts "eco: $moved named clock buffers moved to their sinks"
}

# Buffer chains from named input ports, PORT,PORT, are spread evenly
# along the port's way to the chain's one sink: first away from the
# port's edge, then across, each buffer keeping its column on the first
# leg. On run r21's top scan_in[26] reached u_slice3/scan_in[2] at
# (196.2, 163.4) um from (165.9, 0) um through four BUFx12f, two of them
# beside each other at the south edge (20.6 and 18.3 ps) and two driving
# 85 and 75 um of wire (59.3 and 58.1 ps at SS), and missed setup by
# 12.5 ps; scan_in[24] had five, two at the south edge, and missed by
# 9.4 ps. A wire's own delay grows with its length squared.
proc eco_respace_chains {ports} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    foreach name [split $ports ,] {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "eco: no input port $name with a net"
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
        set chain {}
        set net [$port getNet]
        while 1 {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} {
                error "eco: [$net getName] on the way from $name has [llength $loads] loads, not one"
            }
            set load [lindex $loads 0]
            set inst [$load getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            lappend chain $inst
            set net [[$inst findITerm Y] getNet]
        }
        if {![llength $chain]} {
            error "eco: no buffer on the way from $name"
        }
        lassign [$load getAvgXY] - x1 y1
        # The first leg runs away from the port's edge
        set vertical [expr {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]}]
        set first [expr {$vertical ? abs($y1 - $y0) : abs($x1 - $x0)}]
        set total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [llength $chain]
        set k 0
        foreach inst $chain {
            incr k
            set d [expr {double($k) * $total / ($count + 1)}]
            set cell [$inst getBBox]
            set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$vertical} {
                if {$d <= $first} {
                    set x $cx
                    set y [expr {$y0 + ($y1 >= $y0 ? $d : -$d)}]
                } else {
                    set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($d - $first)}]
                    set y $y1
                }
            } else {
                if {$d <= $first} {
                    set x [expr {$x0 + ($x1 >= $x0 ? $d : -$d)}]
                    set y $cy
                } else {
                    set x $x1
                    set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($d - $first)}]
                }
            }
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            $inst setLocation [expr {$x - [$cell getDX] / 2}] [expr {$y - [$cell getDY] / 2}]
            puts [format "eco: %s on %s's way moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] $name \
                      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        puts [format "eco: %d buffers spread over %.1f um from %s to %s" $count [expr {$total / double($dbu)}] \
                  $name "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
}

# Output ports whose hold slack is under margin ps get the buffer that
# drives them swapped for the smallest delay cell that brings it to the
# margin, while the port's setup slack stays positive. The margin lies
# above the hold repair's, for the outputs whose hold flat timing, which
# counts the slices' registers into its mean clock arrival, reads tighter
# than this session.
# Worst slack at a port over its path groups: scan_out is timed on
# core_clk and on scan_clk, find_timing_paths gives a path for each group,
# and the flat budgets (eco_flat_shift.tcl) change core_clk's alone.
proc eco_port_slack {port delay} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -to $port -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc eco_port_hold_cells {margin cells} {
    set swapped 0
    set short 0
    foreach port [all_outputs] {
        set slack [eco_port_slack $port min]
        if {$slack eq {}} continue
        if {$slack >= $margin} continue
        set net [[ord::get_db_block] findBTerm [get_full_name $port]]
        set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} continue
        set cell [get_cells [string map {\\ {}} [[$driver getInst] getName]]]
        set original [get_property $cell ref_name]
        if {![string match BUF* $original]} {
            puts "eco: [get_full_name $port] hold [format %.1f $slack] ps, driven by [get_full_name $cell] ($original), not swapped"
            incr short
            continue
        }
        set chosen {}
        foreach candidate $cells {
            replace_cell $cell $candidate
            set hold [eco_port_slack $port min]
            set setup [eco_port_slack $port max]
            if {$setup < 0} break
            set chosen $candidate
            if {$hold >= $margin} break
        }
        if {$chosen eq {}} {
            replace_cell $cell $original
            incr short
            puts "eco: [get_full_name $port] hold [format %.1f $slack] ps left, no delay cell keeps its setup"
            continue
        }
        replace_cell $cell $chosen
        set hold [eco_port_slack $port min]
        if {$hold < $margin} { incr short }
        incr swapped
        puts [format "eco: %s hold %.1f to %.1f ps, %s swapped from %s to %s" [get_full_name $port] $slack $hold \
                  [get_full_name $cell] $original $chosen]
    }
    puts "eco: $swapped output port drivers swapped for delay cells, $short ports left under $margin ps of hold"
}

# Delay cells (HB1xp67 to HB4xp67) on paths of under slack_ps of setup
# slack take the smallest of the family that keeps margin_ps of hold
# through them, one cell at a time, each judged on the timing with the
# ones before it. On run r24's top u_output_stage/hold15234 (HB4xp67,
# 155 ps at SS) kept 63.4 ps of hold through it with 57.0 ps of delay at
# FF on the eco stage's extraction, too little to take it out at a 10 ps
# margin, and sign-off read its payload_ready path at -5.0 ps.
proc eco_delay_cell_downsize {slack_ps margin_ps} {
    set family {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $slack_ps \
                          -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[string match HB* [get_property $cell ref_name]]} {
                dict set candidates [get_full_name $cell] 1
            }
        }
    }
    set resized 0
    foreach name [dict keys $candidates] {
        set cell [get_cells $name]
        set original [get_property $cell ref_name]
        set out [get_pins -of_objects $cell -filter "direction==output"]
        set setup_before [get_property $out slack_max]
        set hold_before [get_property $out slack_min]
        set chosen {}
        foreach candidate $family {
            if {$candidate eq $original} break
            replace_cell $cell $candidate
            if {[get_property $out slack_min] >= $margin_ps} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq {}} {
            replace_cell $cell $original
            continue
        }
        incr resized
        puts [format "eco: delay cell %s %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $original $chosen \
                  $setup_before [get_property $out slack_max] $hold_before [get_property $out slack_min]]
    }
    puts "eco: $resized of [dict size $candidates] delay cells on paths under $slack_ps ps of setup made smaller"
}

# The slices' obstructions on the routing layers take a design-rule width
# for the detailed route, so that the router spaces wires from them as
# from wide metal (0.072 um on M4 to M6), as sign-off's routing check
# does; the router otherwise holds them to the minimum spacing (0.024 um
# on M4), and run r24 kept two wire ends 0.061 um from a slice. The
# width goes back to none after the route. Returns the boxes changed.
proc eco_slice_obstruction_width {master_name width_um} {
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set width [expr {round($width_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set boxes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        $box setDesignRuleWidth $width
        lappend boxes $box
    }
    puts "eco: [llength $boxes] obstructions of $master_name on routing layers given a design-rule width of $width_um um"
    return $boxes
}

# Gates that drive a pin over the slew limit on the extracted wires are
# sized to at least twice their drive in their own family and threshold
# voltage. On run r21's top u_distributor/_2779_ (INVx2) stayed over the
# limit (0.344 ns at SS) through both repairs of slew, whose estimate of
# its net is the placement's; trial r21b sized it to INVx4 and met it.
proc eco_slew_gates {} {
    set file [file join $::env(REPORTS_DIR) eco_slew_gates.rpt]
    report_check_types -max_slew -violators -verbose > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set drivers [dict create]
    foreach {- name} [regexp -all -inline -line {^Pin (\S+) } $text] {
        set pin [get_pins $name]
        set driver {}
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $other direction] eq "output"} { set driver $other }
            }
        }
        if {$driver eq {}} continue
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || ![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} $master -> family drive - vt]} continue
        set best {}
        set best_drive 0
        foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
            set candidate [get_property $lib_cell name]
            if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $candidate -> size] || $size <= $drive} continue
            if {$best eq {} || ($best_drive < 2 * $drive && $size > $best_drive) || ($size >= 2 * $drive && $size < $best_drive)} {
                set best $candidate
                set best_drive $size
            }
        }
        if {$best ne {}} { dict set drivers [get_full_name $cell] $best }
    }
    dict for {name master} $drivers {
        puts "eco: [get_full_name [get_cells $name]] sized to $master for slew"
        replace_cell [get_cells $name] $master
    }
    puts "eco: [dict size $drivers] gates sized for slew on the extracted wires"
}

# Guard boxes, LAYER:X1:Y1:X2:Y2 in um separated by commas, obstruct a
# layer for the detailed route alone. The router spaces a wire from a
# slice's obstruction by the layer's minimum spacing (0.024 um on M4 and
# M5), while the sign-off's routing check holds the obstruction to its
# wide-metal spacing (0.072 um on M4): on run r21's top four markers
# stood where wires ended or ran 0.037 to 0.061 um from a slice's edge.
# A box over the tracks beside the edge there keeps the wires off them.
# A sixth field, LAYER:X1:Y1:X2:Y2:WIDTH, gives the box a design-rule
# width in um, so that the router spaces other wires from it as from a
# wire of that width and not by the wide-metal spacing of its own width.
proc eco_guard_boxes {specs} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set guards {}
    foreach spec [split $specs ,] {
        set fields [split $spec :]
        if {[llength $fields] ni {5 6}} {
            error "eco: guard '$spec' is not LAYER:X1:Y1:X2:Y2\[:WIDTH\]"
        }
        lassign $fields layer x1 y1 x2 y2 width
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "eco: guard '$spec' names no layer"
        }
        set guard [odb::dbObstruction_create $block $tech_layer \
                       [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                       [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        if {$width ne ""} {
            $guard setEffectiveWidth [expr {round($width * $dbu)}]
        }
        lappend guards $guard
        puts "eco: $layer guarded over ($x1, $y1) to ($x2, $y2) um[expr {$width ne "" ? ", design-rule width $width um" : ""}]"
    }
    return $guards
}

# Clock buffers whose register pins pass limit ps of slew at the slow
# corner though sized up, with their sinks' centre over distance_um away,
# move to that centre. On run r20's final top
# clkbuf_2_0__f_u_scatter_crossbar/g_write[3].gclk (BUFx16f) stood 40 um
# from its registers at (166, 80) um, and their clock slew came to 89.7 ps
# at TT (limit 60 ps).
proc eco_clock_leaf_moves {limit distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} continue
        set worst 0
        set sum_x 0
        set sum_y 0
        set count 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            # A leaf drives register clock pins, and the tree's dummy loads
            if {[string match clkload* [$sink getName]]} continue
            if {[[$iterm getMTerm] getName] ne "CLK"} { set leaf 0; break }
            set pin [get_pins [string map {\\ {}} [$sink getName]]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            set box [$sink getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$leaf || !$count || $worst <= $limit} continue
        set box [$cell getBBox]
        set x [expr {$sum_x / $count - [$box getDX] / 2}]
        set y [expr {$sum_y / $count - [$box getDY] / 2}]
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
        if {$distance <= $distance_um} continue
        $cell setLocation $x $y
        incr moved
        puts [format "eco: clock buffer %s moved %.1f um to the centre of its %d sinks (slew %.1f ps)" \
                  [$cell getName] $distance $count $worst]
    }
    puts "eco: $moved clock buffers moved to their sinks"
}

# Buffers of x12 or larger that drive a pin over the slew limit move
# midway between their input's driver and the centre of their loads.
# On run r20's final top u_scatter_crossbar/wire14074 (BUFx16f) drove
# eight loads 92 um away (199 um of wire, 114 of it on M3) from beside its
# driver, 14 um away, and the far loads came to 0.362 ns at SS (limit
# 0.32 ns). A buffer inserted at the loads
# (insert_buffer) stopped the session with a segmentation fault in
# naming the new cell in the module hierarchy.
proc eco_slew_driver_moves {distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [file join $::env(REPORTS_DIR) eco_slew_moves.rpt]
    report_check_types -max_slew -violators -verbose > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set drivers [dict create]
    foreach {- name} [regexp -all -inline -line {^Pin (\S+) } $text] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_\w+$} [[$cell getMaster] getName] -> drive] || $drive < 12} continue
        dict set drivers [$cell getName] [list $cell $net]
    }
    set moved 0
    dict for {name entry} $drivers {
        lassign $entry cell net
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$count} continue
        # Midway between the input's driver and the loads' centre
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} continue
        set source [[[[$input getNet] getFirstOutput] getInst] getBBox]
        set box [$cell getBBox]
        set x [expr {($sum_x / $count + ([$source xMin] + [$source xMax]) / 2) / 2 - [$box getDX] / 2}]
        set y [expr {($sum_y / $count + ([$source yMin] + [$source yMax]) / 2) / 2 - [$box getDY] / 2}]
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
        if {$distance <= $distance_um} continue
        $cell setLocation $x $y
        incr moved
        puts [format "eco: %s moved %.1f um, midway between its driver and its %d loads, for slew" $name $distance $count]
    }
    puts "eco: $moved buffers of x12 or larger moved to their loads for slew"
}

# The slice keep-out's M1 to M4 obstructions, set to kind: edge (the
# keep-out itself, as pre_drt_slice.tcl leaves them) or cells (widened to
# the global router's 0.570 um cells, as keepout.tcl draws them)
proc eco_slice_keepout {kind} {
    source $::env(PGE_FLOW_DIR)/floorplan.tcl
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set box   [list $slice_keepout_x_lo $slice_keepout_y_lo $slice_keepout_x_hi $slice_keepout_y_hi]
    set edge  [lmap value $box {expr {round($value * $dbu)}}]
    lassign $box x_lo y_lo x_hi y_hi
    set cells [list \
        [expr {round(max(floor($x_lo / 0.570) * 0.570 * $dbu, [$die xMin]))}] \
        [expr {round(max(floor($y_lo / 0.570) * 0.570 * $dbu, [$die yMin]))}] \
        [expr {round(min(ceil($x_hi / 0.570) * 0.570 * $dbu, [$die xMax]))}] \
        [expr {round(min(ceil($y_hi / 0.570) * 0.570 * $dbu, [$die yMax]))}]]
    set wanted [expr {$kind eq "edge" ? $edge : $cells}]
    set layers {}
    foreach obs [$block getObstructions] {
        set bbox  [$obs getBBox]
        set layer [$bbox getTechLayer]
        if {$layer eq "NULL" || [lsearch -exact {M1 M2 M3 M4} [$layer getName]] < 0} continue
        set found [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$found ne $edge && $found ne $cells} continue
        lappend layers $layer
        odb::dbObstruction_destroy $obs
    }
    if {[llength $layers] != 4} {
        error "eco: found [llength $layers] keep-out obstructions on M1 to M4, expected 4"
    }
    foreach layer $layers {
        odb::dbObstruction_create $block $layer {*}$wanted
    }
    puts "eco: keep-out obstructions on M1 to M4 set to its $kind"
}

# Vertical routing layers over the first tracks beside each macro's east
# and west edges. A macro's obstruction is a wide shape, and a wire of
# M2, M4 or M6 within 0.072 um of a wide one on its layer breaks the
# spacing table (0.024 um between narrow wires). On run r18c's slice the
# route came up to M5 on the two tracks next to bucket SRAM 3's east edge,
# at its north-east corner, where bucket_rdata[226] and [227] turn west
# over the macro, and the M4 end of each V45 via lay in or 0.038 um from
# the macro's M4 obstruction (a short and a spacing marker that neither
# the route stage nor this stage's route cleared); from the third track on
# it is 0.086 um clear. On run r18's top a V56 via on the M5 track
# 0.084 um from u_slice3's west edge left its M6 end 0.068 um from the
# slice's M6 obstruction, and the trial of this stage on r18 left two
# more such markers (M6 and M4) at the slices' west edges. The strips run
# the macro's height, cover its own edge track as well, and are set for
# this stage's detailed route alone. Each guard is a wire of the track's
# own width, so that it is no wide shape itself and leaves the next track
# free.
proc eco_macro_edge_guards {layers reach} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set guards {}
    set macros 0
    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        set half [expr {[$tech_layer getWidth] / 2}]
        set tracks [[$block findTrackGrid $tech_layer] getGridX]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK"} continue
            set box [$inst getBBox]
            foreach x $tracks {
                # A wire on the track reaches past the west edge or up
                # to reach beyond it, or the same at the east edge
                if {($x + $half > [$box xMin] - $reach && $x - $half < [$box xMin])
                    || ($x - $half < [$box xMax] + $reach && $x + $half > [$box xMax])} {
                    lappend guards [odb::dbObstruction_create $block $tech_layer \
                                        [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]]
                }
            }
        }
    }
    puts "eco: [llength $guards] tracks of [join $layers {, }] guarded beside the macros' east and west edges"
    return $guards
}

# Setup repair on the routed database. Its moves build a net's buffer
# tree from the incremental global route, and on run r19's top it stopped
# twice on RSZ-0074 (u_reorder_window/u_slot_valid/_02202_, whose route
# reached 1 of its 7 pins), with and without buffering, and left 25
# endpoints over. A net named by RSZ-0074 is set dont_touch, with the
# reason printed, and the repair runs again, at most eight times; every
# other net stays open to it. The dont_touch marks are cleared after.
# Errors of any other kind stop the repair as before, retried once
# without buffering (GRT-0703 after RSZ-0075 on u_output_stage/_3182_ in
# r19's second eco trial).
proc eco_repair_setup {} {
    set held {}
    set buffering {}
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        # The error's text, with the net's name, goes to the log alone
        utl::teeStringBegin
        set failed [catch {repair_timing_helper -setup {*}$buffering} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$message eq "RSZ-0074"} {
            if {[regexp {RSZ-0074\][^\n]*and net '([^']+)'} $text -> name]} {
                set net [get_nets -quiet [string map {\\ {}} $name]]
                if {$net eq ""} { set net [get_nets -quiet $name] }
                if {$net ne "" && [lsearch -exact $held $name] < 0} {
                    puts "eco: setup repair stopped on RSZ-0074 at $name; that net is set dont_touch and the repair runs again"
                    set_dont_touch $net
                    lappend held $name
                    continue
                }
            }
        }
        if {$buffering eq {}} {
            puts "eco: setup repair stopped: $message; it runs again without buffering"
            set buffering -skip_buffering
            continue
        }
        puts "eco: setup repair without buffering stopped: $message"
        break
    }
    foreach name $held {
        set net [get_nets -quiet [string map {\\ {}} $name]]
        if {$net eq ""} { set net [get_nets -quiet $name] }
        if {$net ne ""} { unset_dont_touch $net }
    }
    puts "eco: setup repair ends, [llength $held] nets held by dont_touch meanwhile"
}

# Pin and blockage shapes on the routing and cut layers. The threshold
# voltage flavours of a cell differ only in their implant layers, so a swap
# between them keeps every wire.
proc eco_footprint {master} {
    set key [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getType] ni {ROUTING CUT}} continue
                lappend key [list [$mterm getName] [$layer getName] \
                                 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ni {ROUTING CUT}} continue
        lappend key [list {} [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $key]
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_save_guides {net} {
    global saved_guides
    set name [$net getName]
    if {[dict exists $saved_guides $name]} return
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved_guides $name $guides
}

proc eco_restore_guides {net} {
    global saved_guides
    if {[llength [$net getGuides]] > 0} return
    foreach guide [dict get $saved_guides [$net getName]] {
        lassign $guide layer via x1 y1 x2 y2 congested term jumper
        set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $new setIsConnectedToTerm $term
        $new setIsJumper $jumper
    }
}

# Nets named in a detailed route report
proc eco_report_nets {file} {
    global block
    set nets {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        foreach word [regexp -all -inline {net:\S+} $line] {
            set name [string range $word 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    close $stream
    return $nets
}

proc eco_violation_count {file} {
    if {![file exists $file]} { return 0 }
    set stream [open $file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

# A detailed route that stops on DRT-1231 ("Pin ... does not have access
# point") for a pin that kept its wire is started again with that pin's
# net left without wires, so that the router takes the net from its
# guides. In the clean rebuild of the top (first pass) the router stopped
# so at 40% of its first iteration on an unchanged flop's SE pin, whose
# net the repair had not touched and whose access point the database
# holds; the same route with that net's wire destroyed beforehand, or
# started again in the same session after it, went on past the point.
# The error carries only its code, so the pin is read from the router's
# printed line. Other errors, and a pin that has no wire to destroy,
# stop the stage as before.
proc eco_detailed_route {drc iterations} {
    set block [ord::get_db_block]
    set limit [expr {[info exists ::env(PGE_ECO_ACCESS_RETRIES)] ? $::env(PGE_ECO_ACCESS_RETRIES) : 4}]
    for {set try 0} {1} {incr try} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -droute_end_iter $iterations -verbose 1} message]
        set printed [utl::teeStringEnd]
        if {!$failed} { return $try }
        if {![string match "*DRT-1231*" $message] || $try >= $limit
            || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $printed -> pin]} {
            error $message
        }
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net NULL
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL"} { set net [$iterm getNet] }
        } else {
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL"} { set net [$bterm getNet] }
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco: DRT-1231 on $pin, which has no routed net to take up again"
        }
        odb::dbWire_destroy [$net getWire]
        puts "eco: the route stopped on DRT-1231 at $pin; the wire of [$net getName] destroyed and the route started again"
    }
}

# =====================================================================
# Timing on the routed wires
# =====================================================================

set patches_before [eco_patch_count]
puts "eco: $patches_before patches in the routed wires"
eco_extract [expr {$first_pass == 1 ? "5_4_eco_before" : "5_4_eco_p${first_pass}_before"}]
eco_constraints
eco_report before

set repair [expr {![info exists ::env(PGE_ECO_REPAIR)] || $::env(PGE_ECO_REPAIR)}]

# Nets in the violations that the detailed route stage left. They lose
# their wires and are routed again below, with or without repair.
set stage_drc [expr {[info exists ::env(PGE_ECO_STAGE_DRC)] ? $::env(PGE_ECO_STAGE_DRC) : "$reports/5_route_drc.rpt"}]
if {![file exists $stage_drc]} {
    error "eco: no report of the detailed route stage ($stage_drc)"
}
set leftover [eco_report_nets $stage_drc]
puts "eco: [eco_violation_count $stage_drc] violations of the detailed route stage on [dict size $leftover] nets"
if {[info exists ::env(PGE_ECO_LEFTOVER)] && !$::env(PGE_ECO_LEFTOVER)} {
    puts "eco: those nets are not routed again (PGE_ECO_LEFTOVER=0)"
    set leftover [dict create]
}

# Passes: a pass repairs, routes and extracts again. The next pass runs
# only while the extracted routes still miss (slew, capacitance, setup or
# hold) or the route left violations, whose nets it routes again. The
# repair estimates the nets that it changes from placement, and on run
# r18c's slice two of its new wires came out over the slew limit.
set passes [expr {[info exists ::env(PGE_ECO_PASSES)] ? $::env(PGE_ECO_PASSES) : 1}]
set work [expr {$repair || [dict size $leftover] > 0}]
for {set pass $first_pass} {$work && $pass <= $passes} {incr pass} {
    set tag [expr {$pass == 1 ? "5_4_eco" : "5_4_eco_p$pass"}]
    if {$pass > $first_pass} {
        set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        set setup [sta::worst_slack_cmd max]
        set hold  [sta::worst_slack_cmd min]
        set leftover [eco_report_nets $drc]
        if {$misses == 0 && $setup >= 0 && $hold >= 0 && [dict size $leftover] == 0} {
            puts "eco: pass $pass not needed"
            break
        }
        puts [format "eco: pass %d, after %d slew and capacitance misses, setup %s, hold %s and %d nets in the route's violations" \
                  $pass $misses [sta::format_time $setup 1] [sta::format_time $hold 1] [dict size $leftover]]
        # PGE_ECO_PASS_SESSIONS=1 runs the pass in a session of its own:
        # the top's second detailed route in one session stopped with a
        # segmentation fault in its pin access (FlexGCWorker initDesign).
        # This session writes the pass's input database and its settings
        # (5_4_eco_next.txt: pass, database, route report) and ends, and
        # the stage's recipe starts the next session, so that only one
        # session holds the design at a time (a detailed route of the
        # whole top peaks at about 21 GB), and a stage that was stopped
        # goes on from the pass that it was in.
        if {[info exists ::env(PGE_ECO_PASS_SESSIONS)] && $::env(PGE_ECO_PASS_SESSIONS)} {
            set input ${tag}_input.odb
            write_db $results/$input
            set handle [open $results/5_4_eco_next.txt w]
            puts $handle [list $pass $input $drc]
            close $handle
            puts "eco: pass $pass runs in a session of its own, from $input"
            exit
        }
        set stage_drc $drc
        array unset before
        array unset pins_before
        array unset cells_in_bin
    }


        # =================================================================
        # Repair
        # =================================================================

        array set before {}
        foreach inst [$block getInsts] {
            set before([$inst getName]) [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        }
        array set pins_before {}
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set pins_before([$net getName]) [eco_net_pins $net]
        }

        remove_fillers

        # Layers and reserve of the level's global route, without the
        # obstructions that its first run adds
        regsub {^pge_} $::env(DESIGN_NAME) "" level
        set ::pge_eco_stage 1
        source $::env(PGE_FLOW_DIR)/scripts/pre_global_route_$level.tcl

        # The keep-out's obstruction covers M1 to M4 and leaves M5 free, and
        # the global router counts part of the tracks that cross its edge. The
        # routes that the detailed router could not clear (runs r14 and r15)
        # came down from M5 just inside the edge to leave on M2 to M4. While
        # the nets of this stage are routed, M5 is blocked over the keep-out
        # as well, so they go round it. The guard is set before the global
        # router reads the layout, and removed after the detailed route.
        # In the route of the whole block (PGE_ECO_HOLD=0) the guard would
        # obstruct every other net's M5 wires over the keep-out, so it is set
        # for the held-net route alone.
        set guards {}
        set tech [ord::get_db_tech]
        set hold_nets [expr {![info exists ::env(PGE_ECO_HOLD)] || $::env(PGE_ECO_HOLD)}]
        foreach obstruction [expr {$hold_nets ? [$block getObstructions] : {}}] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne "M4"} continue
            lappend guards [odb::dbObstruction_create $block [$tech findLayer M5] \
                                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts "eco: M5 guarded over [llength $guards] keep-out obstructions"

        # The detailed route stage drew the slice's keep-out obstruction at the
        # keep-out's own edge (pre_drt_slice.tcl). The incremental global route
        # gets the cell-wide one back, and the detailed route the edge again:
        # in run r18 the route of the whole block left a wire 0.15 um inside
        # the keep-out on a net that the global route had led through a cell
        # astride its edge.
        if {$level eq "slice"} {
            eco_slice_keepout cells
        }

        # PGE_ECO_FIRST_PASS=structure: the first pass changes the clock
        # and slew structure alone (below), on the extracted wires of the
        # route stage, and the timing repair waits for the next pass, which
        # reads the new structure's extracted wires.
        set structure [expr {$repair && $pass == 1 && [info exists ::env(PGE_ECO_FIRST_PASS)]
                             && $::env(PGE_ECO_FIRST_PASS) eq "structure"}]

        global_route -start_incremental

        # The incremental global route makes the repairs estimate the nets they
        # change from its routes, and rebuffering then stopped on a net whose
        # route reached only some of its pins (RSZ-0074, run r12). Changed nets
        # are estimated from placement instead, and every other net keeps its
        # extracted parasitics.
        est::set_parasitics_src placement

        if {$structure} {
            eco_clock_drivers BUFx16f_ASAP7_75t_L 64
            eco_clock_net_drivers BUFx16f_ASAP7_75t_L 256
            eco_slew_drivers
            # PGE_ECO_SLEW_MOVES = DISTANCE (um)
            if {[info exists ::env(PGE_ECO_SLEW_MOVES)]} {
                eco_slew_driver_moves $::env(PGE_ECO_SLEW_MOVES)
            }
            # PGE_ECO_LEAF_MOVES = SLEW/DISTANCE (ps at SS, um)
            if {[info exists ::env(PGE_ECO_LEAF_MOVES)]} {
                eco_clock_leaf_moves {*}[split $::env(PGE_ECO_LEAF_MOVES) /]
            }
            if {[info exists ::env(PGE_ECO_SPLITS)]} {
                eco_split_nets $::env(PGE_ECO_SPLITS) BUFx6f_ASAP7_75t_L
            }
            # PGE_ECO_CLOCK_REPEATERS = LIMIT/WIRE (ps), last, since the
            # nets that it changes are estimated from placement after it
            if {[info exists ::env(PGE_ECO_CLOCK_REPEATERS)]} {
                eco_clock_repeaters core_clk {*}[split $::env(PGE_ECO_CLOCK_REPEATERS) /] BUFx24_ASAP7_75t_L
            }
            # PGE_ECO_RESPACE = PORT,PORT
            if {[info exists ::env(PGE_ECO_RESPACE)]} {
                eco_respace_chains $::env(PGE_ECO_RESPACE)
            }
            # PGE_ECO_CLOCK_MOVES = NAME,NAME, after the repeaters, which
            # were placed midway to the buffers' places before the move
            if {[info exists ::env(PGE_ECO_CLOCK_MOVES)]} {
                eco_clock_buffer_moves $::env(PGE_ECO_CLOCK_MOVES)
            }
            # PGE_ECO_STRUCTURE_CLOCK_LAYERS = MIN-MAX: the clock nets that
            # this pass routes again take these layers in its incremental
            # global route. Run r22's moved branch buffers got their 100 um
            # input wires on M4 and came 10 ps later than on trial r21-t1's
            # M6. Run r23 set M6-M7 for signal and clock nets alike, and the
            # detailed route stopped (DRT-0255) on nets beside the bank
            # columns and at the slices' pins; from M5 up, the only
            # horizontal layer is M6 and vertical runs keep M5.
            if {[info exists ::env(PGE_ECO_STRUCTURE_CLOCK_LAYERS)]} {
                set_routing_layers -clock $::env(PGE_ECO_STRUCTURE_CLOCK_LAYERS)
                puts "eco: the clock nets of the structure pass route on $::env(PGE_ECO_STRUCTURE_CLOCK_LAYERS)"
            }
        } elseif {$repair} {
            eco_clock_drivers BUFx16f_ASAP7_75t_L 64
            eco_clock_net_drivers BUFx16f_ASAP7_75t_L 256
            eco_slew_drivers
            if {[info exists ::env(PGE_ECO_SLEW_MOVES)]} {
                eco_slew_driver_moves $::env(PGE_ECO_SLEW_MOVES)
            }
            if {[info exists ::env(PGE_ECO_SLEW_GATES)] && $::env(PGE_ECO_SLEW_GATES)} {
                eco_slew_gates
            }
            # PGE_ECO_PORT_LEAVES: radius in um, registers a leaf and the
            # target gap of the nearest leaf taken, as RADIUS/COUNT/TARGET
            # (no target: the leaf nearest the mean), or none
            set port_leaves [expr {[info exists ::env(PGE_ECO_PORT_LEAVES)] ? $::env(PGE_ECO_PORT_LEAVES) : "40/3"}]
            if {$port_leaves ne "none"} {
                eco_port_clock_leaves core_clk 45 {*}[split $port_leaves /]
            }
            repair_design_helper
            # PGE_ECO_DELAY_CELL_MARGIN = hold margin (ps)
            if {[info exists ::env(PGE_ECO_DELAY_CELL_MARGIN)]} {
                eco_unneeded_delay_cells $::env(PGE_ECO_DELAY_CELL_MARGIN)
            }
            # PGE_ECO_DELAY_DOWNSIZE_P<pass> = SLACK/MARGIN (ps)
            if {[info exists ::env(PGE_ECO_DELAY_DOWNSIZE_P$pass)]} {
                eco_delay_cell_downsize {*}[split [set ::env(PGE_ECO_DELAY_DOWNSIZE_P$pass)] /]
            }
            # PGE_ECO_SETUP_MARGIN_P<pass> = setup margin (ps) of one
            # pass's setup and hold repairs; the hold repair keeps the
            # setup slack of the paths that it delays above it
            set stage_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : ""}]
            if {[info exists ::env(PGE_ECO_SETUP_MARGIN_P$pass)]} {
                set ::env(SETUP_SLACK_MARGIN) [set ::env(PGE_ECO_SETUP_MARGIN_P$pass)]
                puts "eco: pass $pass repairs with a setup margin of $::env(SETUP_SLACK_MARGIN) ps"
            }
            eco_repair_setup

            if {[catch {pge_repair_hold} message]} {
                puts "eco: hold repair stopped: $message"
            }
            if {$stage_margin ne ""} {
                set ::env(SETUP_SLACK_MARGIN) $stage_margin
            } else {
                unset -nocomplain ::env(SETUP_SLACK_MARGIN)
            }
            eco_hold_buffers
            # PGE_ECO_PORT_HOLD = hold margin (ps) at the output ports
            if {[info exists ::env(PGE_ECO_PORT_HOLD)]} {
                eco_port_hold_cells $::env(PGE_ECO_PORT_HOLD) \
                    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
            }
        }

        # New, moved and resized cells; a threshold voltage swap is neither
        array set footprints {}
        set changed {}
        set kept {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            if {[info exists before($name)]} {
                lassign $before($name) old_master x y orient
                if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
                    if {$old_master eq $master} { lappend kept $inst; continue }
                    foreach cell [list $old_master $master] {
                        if {![info exists footprints($cell)]} { set footprints($cell) [eco_footprint $cell] }
                    }
                    if {$footprints($old_master) eq $footprints($master)} { lappend kept $inst; continue }
                }
            }
            lappend changed $inst
        }

        # Only new and resized cells move in legalisation
        set locked {}
        foreach inst $kept {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement -verbose

        set moved {}
        foreach inst $kept {
            lassign $before([$inst getName]) old_master x y orient
            if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $inst }
        }
        lappend changed {*}$moved

        # =================================================================
        # Nets to route again
        # =================================================================

        # Nets on changed cells, and nets whose pins differ (a removed buffer,
        # swapped pins), lose their wires.
        set touched {}
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
            }
        }
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set name [$net getName]
            if {![info exists pins_before($name)] || $pins_before($name) ne [eco_net_pins $net]} {
                dict set touched $name $net
            }
        }
        dict for {name net} $leftover {
            dict set touched $name $net
        }
        set destroyed 0
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
        }
        puts "eco: [llength $changed] cells changed ([llength $moved] moved in legalisation),\
              [dict size $touched] nets to route ([dict size $leftover] from the stage's violations),\
              $destroyed wires destroyed"

        global_route -end_incremental -allow_congestion \
            -congestion_report_file $reports/${tag}_congestion.rpt
        # PGE_ECO_EDGE_GUARDS names the guarded layers (default M5). The
        # top's route of 665 nets under guards on M3, M5 and M7 ended with
        # 229 violations after 8 iterations (run r19), 114 of them M3 and
        # 88 M5 shorts at the spine's register-file macros, on guarded
        # tracks that the wires of nets not routed again already used; the
        # top sets none.
        if {$level eq "slice"} {
            eco_slice_keepout edge
        }
        set guard_layers [expr {[info exists ::env(PGE_ECO_EDGE_GUARDS)] ? $::env(PGE_ECO_EDGE_GUARDS) : "M5"}]
        if {$guard_layers ne "none"} {
            lappend guards {*}[eco_macro_edge_guards $guard_layers 0.080]
        } else {
            puts "eco: no tracks guarded beside the macros (PGE_ECO_EDGE_GUARDS=none)"
        }
        if {[info exists ::env(PGE_ECO_GUARD_BOXES)]} {
            lappend guards {*}[eco_guard_boxes $::env(PGE_ECO_GUARD_BOXES)]
        }
        # PGE_ECO_GUARD_BOXES_P<pass>: guard boxes of one pass alone
        if {[info exists ::env(PGE_ECO_GUARD_BOXES_P$pass)]} {
            lappend guards {*}[eco_guard_boxes [set ::env(PGE_ECO_GUARD_BOXES_P$pass)]]
        }
        # PGE_ECO_OBS_WIDTH_P<pass> = MASTER/WIDTH (um)
        set wide_boxes {}
        if {[info exists ::env(PGE_ECO_OBS_WIDTH_P$pass)]} {
            set wide_boxes [eco_slice_obstruction_width {*}[split [set ::env(PGE_ECO_OBS_WIDTH_P$pass)] /]]
        }

        # =================================================================
        # Detailed route of the changed nets
        # =================================================================

        # detailed_route routes every net that has a guide and rips up every
        # wire in its windows, whether its net has a guide or not (at the top
        # in run r12, 770,458 violations at 30% of the first iteration; on the
        # slice, 13.8 GB at 3 threads before a fifth of it). The nets that stay
        # are therefore held as special wiring, which the router keeps as fixed
        # shapes, with their guides cleared and their own wires detached until
        # the route is over. Their cell pins are disconnected meanwhile, because
        # the router crashes when it writes the access points of a special
        # net's signal pins (SIGSEGV in dbITerm::setAccessPoint). Ports stay
        # connected, since the router crashes on a port without a net as well
        # (processBTermsAboveTopLayer).
        #
        # Wires on the lower layers over a changed cell block its pins, and a
        # held wire cannot give way, so those nets are routed again as well.
        set margin 100
        set bin 2000
        array set cells_in_bin {}
        foreach inst $changed {
            set box [$inst getBBox]
            set x1 [expr {[$box xMin] - $margin}]
            set y1 [expr {[$box yMin] - $margin}]
            set x2 [expr {[$box xMax] + $margin}]
            set y2 [expr {[$box yMax] + $margin}]
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                    lappend cells_in_bin($i,$j) [list $x1 $y1 $x2 $y2]
                }
            }
        }
        set pin_layers {M1 M2}

        set saved_guides {}
        set route $touched
        set rounds [expr {[info exists ::env(PGE_ECO_ROUNDS)] ? $::env(PGE_ECO_ROUNDS) : 2}]
        set iterations [expr {[info exists ::env(PGE_ECO_ITERATIONS)] ? $::env(PGE_ECO_ITERATIONS) : 4}]
        set rerouted $touched
        set itr    [odb::dbWirePathItr]
        set path   [odb::dbWirePath]
        set pshape [odb::dbWirePathShape]

        # PGE_ECO_HOLD=0 routes the changed nets with every other net left as
        # it is, in one detailed route of the whole block, which starts from
        # the routed wires. The held-net route below copies the held wires
        # without the router's patches.
        if {!$hold_nets} {
            set rounds 0
            set drc $reports/${tag}_drc_1.rpt
            puts "eco: [dict size $route] nets routed in a detailed route of the whole block"
            eco_detailed_route $drc $iterations
            set violations [eco_violation_count $drc]
            puts "eco: the route ends with $violations violations"
        }

        for {set round 1} {$round <= $rounds} {incr round} {
            set held {}
            set neighbours 0
            set shapes 0
            foreach net [$block getNets] {
                if {[$net isSpecial]} continue
                set name [$net getName]
                set wire [$net getWire]
                if {[dict exists $route $name] || $wire eq "NULL"} continue

                # Shapes of the wire, and whether one covers a changed cell
                set boxes {}
                set covers 0
                $itr begin $wire
                while {[$itr getNextPath $path]} {
                    while {[$itr getNextShape $pshape]} {
                        set shape [$pshape cget -shape]
                        if {[$shape isVia]} {
                            set via [$shape getTechVia]
                            if {$via eq "NULL"} { set via [$shape getVia] }
                            set point [$pshape cget -point]
                            lappend boxes [list via $via [$point getX] [$point getY]]
                            set layer [[$via getBottomLayer] getName]
                        } else {
                            set layer [$shape getTechLayer]
                            lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                            set layer [$layer getName]
                        }
                        if {$round > 1 || $covers || $layer ni $pin_layers} continue
                        set x1 [$shape xMin]; set y1 [$shape yMin]
                        set x2 [$shape xMax]; set y2 [$shape yMax]
                        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$covers} {incr i} {
                            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$covers} {incr j} {
                                if {![info exists cells_in_bin($i,$j)]} continue
                                foreach cell $cells_in_bin($i,$j) {
                                    lassign $cell cx1 cy1 cx2 cy2
                                    if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} { set covers 1; break }
                                }
                            }
                        }
                    }
                }
                if {$covers} {
                    dict set route $name $net
                    incr neighbours
                    continue
                }

                # Held as special wiring
                eco_save_guides $net
                $net clearGuides
                set swire [odb::dbSWire_create $net ROUTED]
                foreach box $boxes {
                    if {[lindex $box 0] eq "via"} {
                        odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] NONE
                    } else {
                        odb::dbSBox_create $swire {*}$box NONE
                    }
                    incr shapes
                }
                set terms {}
                foreach iterm [$net getITerms] {
                    lappend terms $iterm [$iterm getModNet]
                    $iterm disconnect
                }
                $wire detach
                $net setSpecial
                lappend held $net $wire $terms
            }

            dict for {name net} $route {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                if {[dict exists $saved_guides $name]} { eco_restore_guides $net }
                dict set rerouted $name $net
            }
            puts "eco: route round $round, [dict size $route] nets routed\
                  ($neighbours over changed cells), [expr {[llength $held] / 3}] held with $shapes shapes"

            set drc $reports/${tag}_drc_$round.rpt
            eco_detailed_route $drc $iterations

            foreach {net wire terms} $held {
                $net destroySWires
                $net clearSpecial
                foreach {iterm modnet} $terms {
                    $iterm connect $net
                    if {$modnet ne "NULL"} { $iterm connect $modnet }
                }
                $wire attach $net
            }

            set violations [eco_violation_count $drc]
            puts "eco: route round $round ends with $violations violations"
            if {$violations == 0 || $round == $rounds} break

            # Nets in a violation, held ones too, are routed again
            set route [eco_report_nets $drc]
        }

        foreach guard $guards {
            odb::dbObstruction_destroy $guard
        }
        foreach box $wide_boxes {
            $box setDesignRuleWidth -1
        }

        # Violations of the detailed route stage between nets never routed here
        set kept_violations 0
        if {[file exists $stage_drc]} {
            set stream [open $stage_drc]
            set text [read $stream]
            close $stream
            set started [regexp -all -line {^violation type:} $text]
            foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
                set clear 1
                foreach word [regexp -all -inline {net:\S+} $entry] {
                    set name [string range $word 4 end]
                    if {[dict exists $rerouted $name] || [dict exists $rerouted [string map {\\ {}} $name]]} {
                        set clear 0
                    }
                }
                incr kept_violations $clear
            }
            # The route of the whole block reports every violation left, those
            # of nets that it did not change included (run r17's top printed
            # 320 for 106 before this)
            if {!$hold_nets} {
                set kept_violations 0
            }
            puts "eco: violations before $started, after [expr {$violations + $kept_violations}]\
                  ($kept_violations of the detailed route stage on nets not routed again)"
        } else {
            puts "eco: no report of the detailed route stage ($stage_drc), $violations violations on the routed nets"
        }

        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
            if {[$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
        }
        if {$unrouted > 0} {
            error "eco: $unrouted nets are left without wires"
        }

        # =================================================================
        # Fill, supplies, timing after the round
        # =================================================================

        if {[env_var_exists_and_non_empty FILL_CELLS]} {
            filler_placement $::env(FILL_CELLS)
        }
        global_connect
        check_antennas -report_file $reports/${tag}_antennas.log

        eco_extract ${tag}_after
        eco_report after
}

# A stage that changed nothing keeps every patch
set patches_after [eco_patch_count]
puts "eco: $patches_after patches in the routed wires written"
if {!$work && $patches_after != $patches_before} {
    error "eco: $patches_before patches before, $patches_after after, with nothing changed"
}

orfs_write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
puts "eco: wrote $results/5_route.odb"
# The stage's recipe starts no further session
file delete -force $results/5_4_eco_next.txt
