# ---------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed or final database
# ---------------------------------------------------------------------

read_db $::env(NETSIM_ODB)
write_verilog $::env(NETSIM_NETLIST)
