# ---------------------------------------------------------------------
# eco.tcl  Timing repair and further detailed routing on the routed database
# ---------------------------------------------------------------------

# Run by the eco stage of flow/flow.mk through ORFS's run target, between
# the detailed route (5_3_fillcell.odb) and the final stage, which reads
# the 5_route.odb written here.
#
# One round: parasitics extracted from the routed wires, setup and hold
# repair at both corners, the fill taken out and put back, only new and
# resized cells legalised (the others locked), the wires of every net
# whose pins were added or moved destroyed, an incremental global route
# for those nets and a detailed route that also works on the violations
# the detailed route stage left. PGE_ECO_ITERATIONS caps that route.
#
# With PGE_ECO_REPAIR=0 the stage only reports the timing on the extracted
# wires and passes the database on. In run r12 the detailed route of this
# stage routed every net again over the wires already there (770,458
# violations at 30% of its first iteration, at the top), so the repair is
# off until the round is mended.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# 5_route.sdc was written after the constraints were read again behind the
# tree, so its port delays already count from the registers' clock pins.
# Reading the flow's file once more on top of it crashes the timer
# (enqueueRefPinInputDelays).
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

proc eco_extract {stem} {
    global results
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/$stem.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results/$stem.spef
    }
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 1 -digits 1
        report_checks -corner $corner -path_delay min -group_path_count 1 -digits 1
    }
}

# repair_timing can leave hold misses that it no longer works on
# (RSZ-0064; at the top after the tree, scan-in pins 70 ps short). A buffer
# goes straight in front of each such pin whose setup slack is over 300 ps,
# up to six rounds.
proc eco_hold_buffers {} {
    set cell $::env(PGE_ECO_HOLD_CELL)
    set target [expr {[info exists ::env(PGE_ECO_HOLD_TARGET)] ? $::env(PGE_ECO_HOLD_TARGET) : 0}]
    set count 0
    for {set round 1} {$round <= 6} {incr round} {
        # The path ends are freed once the setup slack is asked for, so the
        # pins are collected first.
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $target \
                              -group_path_count 5000 -endpoint_path_count 1] {
            lappend ends [get_property $path_end endpoint]
        }
        set pins {}
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            if {[get_property $pin slack_max] < 300} continue
            dict set pins [get_full_name $pin] $pin
        }
        if {[dict size $pins] == 0} break
        dict for {name pin} $pins {
            incr count
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        }
        puts "eco: hold round $round, [dict size $pins] pins buffered"
    }
    puts "eco: $count hold buffers inserted ahead of single pins"
}

# =====================================================================
# Timing on the routed wires
# =====================================================================

eco_extract 5_4_eco_before
eco_report "before"

# =====================================================================
# Repair
# =====================================================================

set repair [expr {![info exists ::env(PGE_ECO_REPAIR)] || $::env(PGE_ECO_REPAIR)}]

# Where each cell stood before the repair
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

if {$repair} {
    remove_fillers

    # Layers and reserve of the level's global route
    regsub {^pge_} $::env(DESIGN_NAME) "" level
    source $::env(PGE_FLOW_DIR)/scripts/pre_global_route_$level.tcl
    global_route -start_incremental

    # Rebuffering builds its trees from the global routes and stopped on a
    # net whose route reached one of its two pins (RSZ-0074, the top, run
    # r12), so setup is repaired by sizing and the repairs go on past an
    # error.
    if {[catch {repair_timing_helper -setup -skip_buffering -skip_gate_cloning} message]} {
        puts "eco: setup repair stopped: $message"
    }
    if {[catch {repair_timing_helper -hold} message]} {
        puts "eco: hold repair stopped: $message"
    }
    eco_hold_buffers

    # Only new and resized cells move in legalisation
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets whose pins were added, resized or moved lose their wires
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)]
            && $before($name) eq [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    # Nets that lost a pin (a removed buffer) too
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} { dict set touched [$net getName] $net }
    }
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "eco: [dict size $touched] nets to route again, $destroyed wires destroyed"
    global_route -end_incremental
}

# =====================================================================
# Detailed route, fill, supplies
# =====================================================================

set iterations [expr {[info exists ::env(PGE_ECO_ITERATIONS)] ? $::env(PGE_ECO_ITERATIONS) : 4}]
if {$repair} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $iterations -verbose 1
    if {[env_var_exists_and_non_empty FILL_CELLS]} {
        filler_placement $::env(FILL_CELLS)
    }
    global_connect
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

    eco_extract 5_4_eco_after
    eco_report "after"
}

orfs_write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
puts "eco: wrote $results/5_route.odb"
