# ---------------------------------------------------------------------
# scan_clk.sdc  Shift clock on port clk
# ---------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [input_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]
