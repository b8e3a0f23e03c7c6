# ---------------------------------------------------------------------
# post_cts.tcl  Timing repair against the built clock tree
# ---------------------------------------------------------------------

# SRAMs that pre_cts.tcl took off the tree builder, each on a buffer of
# its own beside its nearest flop. The top has joined its register files
# in post_cts_top.tcl already and left the list empty.
if {[info exists ::pge_detached_clock_pins] && [llength $::pge_detached_clock_pins]} {
    source $::env(PGE_SCRIPTS)/clock_sinks.tcl
    pge_attach_detached_clocks BUFx12_ASAP7_75t_L sram_clock
    set ::pge_detached_clock_pins {}
}

# Registers that the tree builder clocked from a far leaf buffer, which
# slowed their clock edge past the limit (clock_sinks.tcl)
source $::env(PGE_SCRIPTS)/clock_sinks.tcl
pge_rehome_far_sinks 15

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are read
# again before repair. The stock repair inside the CTS step is skipped for
# this reason.
set ::clock_tree_built 1
read_sdc $::env(PGE_FLOW_DIR)/constraints/$::env(DESIGN_NAME).flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
source $::env(PGE_SCRIPTS)/hold_cells.tcl
pge_repair_hold

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
