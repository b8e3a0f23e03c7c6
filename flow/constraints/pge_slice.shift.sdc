# ---------------------------------------------------------------------
# pge_slice.shift.sdc  Slice constraints, scan shift mode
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
# Shift mode: test bypasses on
set_case_analysis 1 [input_ports test_mode]

# =====================================================================
# Variation
# =====================================================================

set typical_only_macros {fakeram_256x64 fakeram7_64x256}
source $constraints_dir/derate.sdc

# =====================================================================
# Ports
# =====================================================================

set budget_clock scan_clk
set slice_budget [expr {0.40 * [clock_period scan_clk]}]
source $constraints_dir/pge_slice.ports.sdc
