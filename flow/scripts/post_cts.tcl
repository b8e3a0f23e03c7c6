# ---------------------------------------------------------------------
# post_cts.tcl  Timing repair against the built clock tree
# ---------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are read
# again before repair. The stock repair inside the CTS step is skipped for
# this reason.
set ::clock_tree_built 1
read_sdc $::env(PGE_FLOW_DIR)/constraints/$::env(DESIGN_NAME).flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
