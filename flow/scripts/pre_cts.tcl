# ---------------------------------------------------------------------
# pre_cts.tcl  Clock set-up for the tree builder
# ---------------------------------------------------------------------

# The tree builder takes one clock a pin (CTS-0114), and scan_clk shares
# clk with core_clk. It is removed here and comes back when post_cts.tcl
# reads the constraints again.
delete_clock [get_clocks scan_clk]

# The platform estimates clock wires at about 51 mohm/um. The tree is
# routed on M4 and M5, which have about 20, so the estimate is taken from
# M5.
set_wire_rc -clock -layer M5
