# ---------------------------------------------------------------------
# pge_slice.flow.sdc  Slice constraints read by the flow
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

set typical_only_macros {fakeram_256x64 fakeram7_64x256}
source $constraints_dir/derate.sdc

# =====================================================================
# Ports
# =====================================================================

set budget_clock core_clk
set slice_budget [expr {0.60 * [clock_period core_clk]}]
source $constraints_dir/pge_slice.ports.sdc
