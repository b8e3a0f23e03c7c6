# ---------------------------------------------------------------------
# handoff_views.tcl  Netlists, SPEF and mode SDC of one level
# ---------------------------------------------------------------------

# Run through ORFS once with PGE_HANDOFF_STEP=netlists and once a mode
# with PGE_HANDOFF_STEP=sdc, each in a session of its own, because the
# constraints of one mode cannot be taken out again before the next.

source $::env(SCRIPTS_DIR)/util.tcl

set step   $::env(PGE_HANDOFF_STEP)
set out    $::env(PGE_VIEW_DIR)
set design $::env(DESIGN_NAME)
set spef   $out/${design}_rc0.spef

foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# =====================================================================
# Netlists and parasitics
# =====================================================================

if {$step eq "netlists"} {
    set physical [find_physical_only_masters]
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v

    # The platform's rules hold one process corner. A second one would
    # need a SPEF of its own, so the step stops rather than drop it.
    set handle [open $::env(RCX_RULES)]
    set models [regexp -all -line {^DensityModel\s+\d+} [read $handle]]
    close $handle
    if {$models != 1} {
        error "handoff_views: $::env(RCX_RULES) holds $models extraction corners, one is handled"
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 rc0
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $design.totCap
    puts "handoff_views: netlists and $spef of $design written"
    exit
}

# =====================================================================
# Mode constraints
# =====================================================================

# The port budgets count from the mean clock arrival, which needs the
# extracted tree, so the constraints are read on the routed wires.
set mode $::env(PGE_HANDOFF_MODE)
if {![file exists $spef]} {
    error "handoff_views: $spef is missing, the netlists step comes first"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PGE_FLOW_DIR)/constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $out/$design.$mode.sdc
puts "handoff_views: $mode constraints of $design written"
