# ---------------------------------------------------------------------
# pge_top.flow.sdc  Top-level constraints read by the flow
# ---------------------------------------------------------------------

# The functional constraints with scan_en and test_mode left free, so that
# the flow also repairs hold on the shift paths. ORFS reads a copy of this
# file from its results folder, and the parts are then found through
# SDC_FILE.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/lookup.tcl] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints_dir/lookup.tcl

# =====================================================================
# Clock
# =====================================================================

source $constraints_dir/core_clk.sdc

# =====================================================================
# Variation
# =====================================================================

set typical_only_macros {fakeregfile_128x64}
source $constraints_dir/derate.sdc

# =====================================================================
# Test ports against the shift clock
# =====================================================================

# scan_en and test_mode only switch in shift mode, where the period is
# 10 ns. Timed against core_clk, scan_en's tree to every scan flop and clock
# gate missed by about 1.1 ns and the repairs went into that tree, so here
# the test ports are moved to scan_clk, which runs on the same port and
# never together with core_clk. Sign-off's own mode files hold scan_en and
# test_mode by case analysis instead. The port file reads test_clock and
# test_budget.
create_clock -name scan_clk -period 10000 -add [input_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]

set test_clock  scan_clk
set test_budget [expr {0.40 * 10000}]

# =====================================================================
# Ports
# =====================================================================

set budget_clock   core_clk
set pair_budget    400
set payload_budget 450
set axi_budget     550
set general_budget [expr {0.50 * [clock_period core_clk]}]
source $constraints_dir/pge_top.ports.sdc

# =====================================================================
# Reset
# =====================================================================

# rst_n is timed as a synchronous input here, both into the synchronizer
# and through the test bypass, so that the flow repairs the hold that shift
# mode checks on both paths. It is timed on scan_clk, as in shift mode,
# because the bypass also drives the port gates of the handshakes. On
# core_clk those paths from the south edge to the west, north and east
# ports cannot fit behind a 500 ps input delay, and func mode, where
# test_mode is 0, has no such path. The wire to the synchronizer's clears,
# which func mode holds to 1,000 ps with no input delay, is timed here by
# its recovery check on scan_clk alone.
set_input_delay {*}$test_outside -max $test_budget [input_ports rst_n]
set_input_delay {*}$test_outside -min 0            [input_ports rst_n]
