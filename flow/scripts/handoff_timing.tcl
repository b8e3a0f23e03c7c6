# ---------------------------------------------------------------------
# handoff_timing.tcl  Setup and hold of one level, mode and corner
# ---------------------------------------------------------------------

# Run by scripts/level_timing in OpenROAD, one session a level, mode and
# corner, on the final database and the hand-off views' SPEF.

set level    $::env(TIMING_LEVEL)
set mode     $::env(TIMING_MODE)
set corner   $::env(TIMING_CORNER)
set views    $::env(TIMING_VIEWS)
set platform $::env(TIMING_PLATFORM)

proc required_file {path} {
    if {![file exists $path]} {
        error "handoff_timing: $path is missing"
    }
    return $path
}

# =====================================================================
# Libraries
# =====================================================================

set corner_tag [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
        foreach lib_file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*] {
            read_liberty $lib_file
        }
    }
}

# The SRAMs have a typical view only, which stands in both corners. The
# top reads the slice's view of the same corner.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty [required_file $platform/lib/NLDM/$macro.lib]
}
if {$level eq "pge_top"} {
    read_liberty [required_file $views/pge_slice/pge_slice_$corner.lib]
}

# =====================================================================
# Layout and parasitics
# =====================================================================

read_db [required_file $::env(TIMING_ODB)]
read_spef [required_file $views/$level/${level}_rc0.spef]

set ::clock_tree_built 1
read_sdc [required_file $::env(TIMING_ROOT)/flow/constraints/$level.$mode.sdc]
set_propagated_clock [all_clocks]

# =====================================================================
# Report
# =====================================================================

puts "handoff_timing: $level mode $mode corner $corner_tag"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Figures in the library's unit, ps
set figures {}
foreach {name value} [list \
    setup_wns        [sta::format_time [sta::worst_slack_cmd max] 1] \
    setup_tns        [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    setup_violations [sta::endpoint_violation_count max] \
    hold_wns         [sta::format_time [sta::worst_slack_cmd min] 1] \
    hold_tns         [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    hold_violations  [sta::endpoint_violation_count min]] {
    lappend figures $name $value
}
puts "level_timing: level $level mode $mode corner $corner_tag $figures"
