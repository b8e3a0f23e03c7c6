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

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
puts "write_views: $corner view of $::env(DESIGN_NAME) from $source written to $out"
