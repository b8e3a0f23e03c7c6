# ---------------------------------------------------------------------
# core_clk.sdc  Functional clock on port clk
# ---------------------------------------------------------------------

create_clock -name core_clk -period 1000 [input_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]
