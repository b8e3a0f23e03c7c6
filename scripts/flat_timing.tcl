# ---------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across the slice boundary
# ---------------------------------------------------------------------

# Run by scripts/flat_timing in sta, one session a mode and corner. The
# top's final netlist is linked with the slice's, the top's parasitics
# are read at the top and the slice's into each copy.

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set top_dir     $::env(FLAT_TOP_DIR)
set slice_dir   $::env(FLAT_SLICE_DIR)
set platform    $::env(FLAT_PLATFORM_DIR)
set root        $::env(FLAT_ROOT)

proc required_file {path} {
    if {![file exists $path]} {
        error "flat_timing: $path is missing"
    }
    return $path
}

# =====================================================================
# Libraries
# =====================================================================

set corner_tag [dict get {slow SS fast FF} $corner]
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*]
    }
}
foreach lib_file $cell_libs {
    read_liberty $lib_file
}

# The SRAMs have a typical view only, which stands in both corners
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty [required_file $platform/lib/NLDM/$macro.lib]
}

# =====================================================================
# Netlists and parasitics
# =====================================================================

read_verilog [required_file $slice_dir/layout/final.v]
read_verilog [required_file $top_dir/layout/final.v]
link_design pge_top

set slices [get_cells -quiet u_slice*]
if {[llength $slices] != 4} {
    error "flat_timing: [llength $slices] slice instances found, 4 expected"
}

read_spef [required_file $top_dir/parasitics/$corner_tag.spef]
foreach slice $slices {
    read_spef -path [get_full_name $slice] [required_file $slice_dir/parasitics/$corner_tag.spef]
}

# =====================================================================
# Constraints
# =====================================================================

set ::clock_tree_built 1
cd $root
read_sdc [required_file flow/constraints/pge_top.$mode.sdc]
set_propagated_clock [all_clocks]

# =====================================================================
# Report
# =====================================================================

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# Figures in the library's unit, ps
set figures {}
foreach {name value} [list \
    setup_wns [sta::worst_slack_cmd max] \
    setup_tns [sta::total_negative_slack_cmd max] \
    hold_wns  [sta::worst_slack_cmd min] \
    hold_tns  [sta::total_negative_slack_cmd min]] {
    lappend figures $name [sta::format_time $value 1]
}
puts "flat_timing: mode $mode corner $corner $figures"
