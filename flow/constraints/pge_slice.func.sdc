# ---------------------------------------------------------------------
# pge_slice.func.sdc  Slice constraints, functional mode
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

# Functional mode: no test bypass
set_case_analysis 0 [input_ports test_mode]
# Functional mode: scan flops capture D, clock gates follow their enables
set_case_analysis 0 [input_ports scan_en]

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
