# ---------------------------------------------------------------------
# write_views.tcl  Slice abstract and timing view for one corner
# ---------------------------------------------------------------------

# One session a corner: with both corners loaded, the fast view would get
# the slow clock-to-output. The constraints are read without their port
# drivers, because write_timing_model would count the driver's delay into
# every arc of the view.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(PGE_VIEW_CORNER)
set source $::env(PGE_VIEW_SOURCE)
set out    $::env(PGE_VIEW_DIR)

foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/$source.odb

# With a clock tree the constraints read the mean arrival at the
# registers, and the view carries the tree's insertion delay.
set has_tree [expr {$source ne "3_place"}]
if {$has_tree} {
    set ::clock_tree_built 1
}

rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(PGE_FLOW_DIR)/constraints/$::env(DESIGN_NAME).flow.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

# Extracted parasitics where the source is routed, else the placement
# estimate
set spef $::env(RESULTS_DIR)/$source.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {$source eq "6_final"} {
    error "write_views: $spef is missing"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

if {$has_tree} {
    set_propagated_clock [all_clocks]
}

# The top adds the source latency itself.
set_clock_latency -source 0 [all_clocks]

set lib_file $out/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib_file

# The model carries the tree's insertion delay in its arcs but gives the
# clock pin no clock tree path, so the top's tree builder would clock the
# slices' pins with the top's registers and every slice register about
# 300 ps later (RSZ-0060 after 6,702 hold buffers at the top, run r11).
# The mean arrival at the slice's registers is added as the clock pin's
# clock tree path.
if {$has_tree} {
    set count 0
    set late_sum 0.0
    set early_sum 0.0
    foreach pin [all_registers -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            continue
        }
        set late_sum [expr {$late_sum + $late}]
        set early_sum [expr {$early_sum + $early}]
        incr count
    }
    if {$count < 1000} {
        error "write_views: only $count register clock pins have an arrival"
    }
    set late_mean [format %.3f [expr {$late_sum / $count}]]
    set early_mean [format %.3f [expr {$early_sum / $count}]]

    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set paths ""
    foreach {type value} [list max_clock_tree_path $late_mean min_clock_tree_path $early_mean] {
        append paths "      timing() \{\n        timing_type : $type;\n        timing_sense : positive_unate;\n"
        append paths "        cell_rise(scalar) \{\n          values(\"$value\");\n        \}\n"
        append paths "        cell_fall(scalar) \{\n          values(\"$value\");\n        \}\n      \}\n"
    }
    set pattern "pin(\"clk\") \{\n      direction : input;\n      clock : true;\n"
    set at [string first $pattern $text]
    if {$at < 0} {
        error "write_views: no clock pin in $lib_file"
    }
    set at [expr {$at + [string length $pattern]}]
    set text "[string range $text 0 [expr {$at - 1}]][subst -nocommands -novariables $paths][string range $text $at end]"

    # The scan_in pins' setup and hold constraints are scalars, taken with
    # the sharp edge of the slice's own port driver, and the first cell
    # behind each pin is a shift-mode delay cell, whose delay grows
    # steeply with its input slew: in run r18's flat timing the top's wire
    # into u_slice1's scan_in pin slowed it from 107 ps (the slice's own
    # run) to 287 ps at SS, and func setup missed by 77.4 ps at the first
    # scan flop, which neither level's own run sees. The pins carry a slew
    # limit of 50 ps, which the top's repairs and sign-off's electrical
    # check hold.
    set limit "      max_transition : 50.000;\n"
    set scan_pins [regsub -all {(pin\("scan_in\[[0-9]+\]"\) \{\n      direction : input;\n)} $text "\\1$limit" text]
    if {$scan_pins < 1} {
        error "write_views: no scan_in pin in $lib_file"
    }
    set handle [open $lib_file w]
    puts -nonewline $handle $text
    close $handle
    puts "write_views: $corner clock tree path $early_mean to $late_mean ps over $count registers,\
          slew limit on $scan_pins scan_in pins"
}
# The margins' routing obstructions (route_guards.tcl) only keep the
# slice's routes out of its margins; the abstract, which covers the
# bounding box of every shape and obstruction, shows the shapes alone.
if {$corner eq "slow"} {
    source $::env(PGE_SCRIPTS)/route_guards.tcl
    set margin_obstructions [pge_margin_obstruction_list]
    foreach obs $margin_obstructions {
        odb::dbObstruction_destroy $obs
    }
    puts "write_views: [llength $margin_obstructions] margin obstructions left out of the abstract"
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
puts "write_views: $corner view of $::env(DESIGN_NAME) from $source written to $out"
