# ---------------------------------------------------------------------
# pge_slice.ports.sdc  Slice drivers, loads and port budgets
# ---------------------------------------------------------------------

# The mode file sets budget_clock and slice_budget in ps before this file.
#
# Every slice port is registered at the slice edge, and the top drives and
# captures each of them with a register of its own. The budget is the top's
# share of the period. The slice keeps the rest for the port buffer and the
# edge register, which took 100 to 220 ps at the slow corner in a trial
# placement with ideal clocks. The top side crosses up to about 200 um of
# spine and channel with repeaters, and the response bus fans out to all
# four slices, so in func the top gets 600 ps and the slice 400 ps, which
# also holds the 30 ps uncertainty. In shift both sides take the 40% of the
# period that the top ports have.

# The shortest path into the slice starts at a top register's clock pin.
# The fastest top flop (SDFHx1 in LVT) takes 26.8 ps from clock to QN at
# the fast corner with the sharpest clock edge and no load, before any wire
# or buffer, so 25 ps is the least that any input sees after the clock
# edge. With 0 here (run r12) the slice carried 1,056 hold buffers behind
# its inputs. On the way out, every top register that captures a slice
# output is a scan flop, whose hold time at the fast corner is at most
# -1.8 ps, so outputs keep 0. Flat timing at the fast corner checks both.
set input_floor 25

# =====================================================================
# Drivers and loads
# =====================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $budget_clock]

# =====================================================================
# Pairs and window close from the distributor
# =====================================================================

set_input_delay  {*}$outside -max $slice_budget [input_ports pair_* close_*]
set_input_delay  {*}$outside -min $input_floor  [input_ports pair_* close_*]

# =====================================================================
# Drain report to the distributor
# =====================================================================

set_output_delay {*}$outside -max $slice_budget [output_ports drain_*]
set_output_delay {*}$outside -min 0             [output_ports drain_*]

# =====================================================================
# Line requests to the read merge
# =====================================================================

set_output_delay {*}$outside -max $slice_budget [output_ports req_*]
set_output_delay {*}$outside -min 0             [output_ports req_*]
set_input_delay  {*}$outside -max $slice_budget [input_ports req_credit]
set_input_delay  {*}$outside -min $input_floor  [input_ports req_credit]

# =====================================================================
# Responses from the fan-out
# =====================================================================

set_input_delay  {*}$outside -max $slice_budget [input_ports resp_*]
set_input_delay  {*}$outside -min $input_floor  [input_ports resp_*]

# =====================================================================
# Payloads to the scatter crossbar
# =====================================================================

set_output_delay {*}$outside -max $slice_budget [output_ports pay_*]
set_output_delay {*}$outside -min 0             [output_ports pay_*]
set_input_delay  {*}$outside -max $slice_budget [input_ports pay_credit retired]
set_input_delay  {*}$outside -min $input_floor  [input_ports pay_credit retired]

# =====================================================================
# Reset, test and BIST
# =====================================================================

set_input_delay  {*}$outside -max $slice_budget [input_ports rst_n bist_start]
set_input_delay  {*}$outside -min $input_floor  [input_ports rst_n bist_start]
set_output_delay {*}$outside -max $slice_budget [output_ports bist_done bist_fail]
set_output_delay {*}$outside -min 0             [output_ports bist_done bist_fail]

# In func the scan_out ports carry the chains' last flops, which the top
# passes on to its own scan_out ports, whose own budget outside the die is
# 50% of the period. The top's wire from the slice pin to its port took
# 196 ps unrepaired (scan_out[14] in run r17's flat timing), so the top
# gets 70% of the period here and the slice keeps 300 ps, uncertainty
# included, for the last flop's clock to output, its wire to the east
# edge and the port buffer: scan_stitch.tcl ends each chain on the flop
# nearest its scan_out pin, up to about 110 um from it for the chains
# whose flops lie in the slice's west half (run r18's placement).
if {$budget_clock eq "core_clk"} {
    set scan_out_budget [expr {0.70 * [clock_period core_clk]}]
}

# The flow's file times the test ports on scan_clk, and scan_out on
# core_clk as well, so that its repairs see the func paths
if {[info exists test_clock]} {
    set test_outside [at_mean_arrival $test_clock]
    set scan_out_test_budget $test_budget
} else {
    set test_outside $outside
    set test_budget  $slice_budget
    set scan_out_test_budget [expr {[info exists scan_out_budget] ? $scan_out_budget : $slice_budget}]
}
set_input_delay  {*}$test_outside -max $test_budget [input_ports test_mode scan_en scan_in*]
set_input_delay  {*}$test_outside -min 0            [input_ports test_mode scan_en scan_in*]
set_output_delay {*}$test_outside -max $scan_out_test_budget [output_ports scan_out*]
set_output_delay {*}$test_outside -min 0                     [output_ports scan_out*]
if {[info exists test_clock]} {
    set_output_delay {*}$outside -add_delay -max $scan_out_budget [output_ports scan_out*]
    set_output_delay {*}$outside -add_delay -min 0                [output_ports scan_out*]
}
