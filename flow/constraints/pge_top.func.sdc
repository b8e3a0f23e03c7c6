# ---------------------------------------------------------------------
# pge_top.func.sdc  Top-level constraints, functional mode
# ---------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/lookup.tcl

# =====================================================================
# Clock
# =====================================================================

source $constraints_dir/core_clk.sdc

# =====================================================================
# Mode
# =====================================================================

# Functional mode: reset through the synchronizer, no test bypass
set_case_analysis 0 [input_ports test_mode]
# Functional mode: scan flops capture D, clock gates follow their enables
set_case_analysis 0 [input_ports scan_en]

# =====================================================================
# Variation
# =====================================================================

set typical_only_macros {fakeregfile_128x64}
source $constraints_dir/derate.sdc

# =====================================================================
# Ports
# =====================================================================

set budget_clock   core_clk
set pair_budget    400
set payload_budget 450
set axi_budget     550
set general_budget [expr {0.50 * [clock_period core_clk]}]
source $constraints_dir/pge_top.ports.sdc

# Functional mode: scan_in reaches only the scan flops' SI pins, which
# take D while scan_en is 0, so no register's next state and no output
# depends on it here (scripts/scan_in_proof, on the final netlists of
# both levels). Its setup paths into the slices' scan_in pins and the
# top's own scan flops are therefore false in this mode; shift mode times
# them on scan_clk, and their hold stays checked here.
set_false_path -setup -from [input_ports scan_in*]

# =====================================================================
# Reset
# =====================================================================

# rst_n is asserted asynchronously and, with the bypass off, reaches only
# the asynchronous clears of the two synchronizer flops, so it has no input
# delay here.
set reset_clears [leaf_pins *u_reset_sync* RESETN]

# Asynchronous reset into the synchronizer: the wire from the port is held
# to one period, so that the release reaches both stages within the cycle in
# which it arrives at the pin.
set_max_delay 1000 -ignore_clock_latency -from [input_ports rst_n] -to $reset_clears
# Asynchronous reset into the synchronizer: removal is not checked, because
# a release that lands at the clock edge only delays the synchronized release
# by one cycle, and the second stage resolves the first stage's metastability.
set_false_path -hold -from [input_ports rst_n] -to $reset_clears
