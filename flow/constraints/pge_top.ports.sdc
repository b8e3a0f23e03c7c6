# ---------------------------------------------------------------------
# pge_top.ports.sdc  Top-level drivers, loads and port budgets
# ---------------------------------------------------------------------

# The mode file sets budget_clock and the budgets in ps before this file.

# =====================================================================
# Drivers and loads
# =====================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [output_ports axi_*]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $budget_clock]

# =====================================================================
# Pair stream, west edge
# =====================================================================

set_input_delay  {*}$outside -max $pair_budget [input_ports pair_*]
set_input_delay  {*}$outside -min 0            [input_ports pair_*]
set_output_delay {*}$outside -max $pair_budget [output_ports pair_ready]
set_output_delay {*}$outside -min 0            [output_ports pair_ready]

# =====================================================================
# Payload stream, east edge
# =====================================================================

set_input_delay  {*}$outside -max $payload_budget [input_ports payload_ready]
set_input_delay  {*}$outside -min 0               [input_ports payload_ready]
set_output_delay {*}$outside -max $payload_budget [output_ports payload_*]
set_output_delay {*}$outside -min 0               [output_ports payload_*]

# =====================================================================
# AXI4 read master, north edge
# =====================================================================

set_input_delay  {*}$outside -max $axi_budget [input_ports axi_*]
set_input_delay  {*}$outside -min 0           [input_ports axi_*]
set_output_delay {*}$outside -max $axi_budget [output_ports axi_*]
set_output_delay {*}$outside -min 0           [output_ports axi_*]

# =====================================================================
# Test, BIST and status, south edge
# =====================================================================

set_input_delay  {*}$outside -max $general_budget [input_ports bist_start]
set_input_delay  {*}$outside -min 0               [input_ports bist_start]
set_output_delay {*}$outside -max $general_budget [output_ports bist_done bist_fail status_error]
set_output_delay {*}$outside -min 0               [output_ports bist_done bist_fail status_error]

# The flow's file times the test ports on scan_clk
if {[info exists test_clock]} {
    set test_outside [at_mean_arrival $test_clock]
} else {
    set test_outside $outside
    set test_budget  $general_budget
}
set_input_delay  {*}$test_outside -max $test_budget [input_ports test_mode scan_en scan_in*]
set_input_delay  {*}$test_outside -min 0            [input_ports test_mode scan_en scan_in*]
set_output_delay {*}$test_outside -max $test_budget [output_ports scan_out*]
set_output_delay {*}$test_outside -min 0            [output_ports scan_out*]
# The flow's file times scan_out on core_clk as well, as func does (run
# r17: scan_out[14] missed by 116.6 ps in func, which the flow never saw)
# and scan_in into the slices' scan_in pins (run r19: scan_in[26] to
# u_slice3/scan_in[2] missed by 92.9 ps in func, through three BUFx2 and
# BUFx3 stages that no repair had timed on core_clk). scan_en and
# test_mode stay on scan_clk alone.
if {[info exists test_clock]} {
    set_output_delay {*}$outside -add_delay -max $general_budget [output_ports scan_out*]
    set_output_delay {*}$outside -add_delay -min 0               [output_ports scan_out*]
    set_input_delay  {*}$outside -add_delay -max $general_budget [input_ports scan_in*]
    set_input_delay  {*}$outside -add_delay -min 0               [input_ports scan_in*]
}
