# ---------------------------------------------------------------------
# pge_top.shift.sdc  Top-level constraints, scan shift mode
# ---------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/lookup.tcl

# =====================================================================
# Clock
# =====================================================================

source $constraints_dir/scan_clk.sdc

# =====================================================================
# Mode
# =====================================================================

# Shift mode: scan flops take SI, clock gates are open
set_case_analysis 1 [input_ports scan_en]
# Shift mode: reset synchronizer bypassed
set_case_analysis 1 [input_ports test_mode]

# =====================================================================
# Variation
# =====================================================================

set typical_only_macros {fakeregfile_128x64}
source $constraints_dir/derate.sdc

# =====================================================================
# Ports
# =====================================================================

set budget_clock   scan_clk
set pair_budget    [expr {0.40 * [clock_period scan_clk]}]
set payload_budget $pair_budget
set axi_budget     $pair_budget
set general_budget $pair_budget
source $constraints_dir/pge_top.ports.sdc

# =====================================================================
# Reset
# =====================================================================

# The tester drives rst_n with the shift clock, and the bypass takes it
# straight to the reset distribution register.
set_input_delay {*}$outside -max $general_budget [input_ports rst_n]
set_input_delay {*}$outside -min 0               [input_ports rst_n]
