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

# The tree builder puts the SRAMs on a macro tree of their own and
# balances it against the registers with delay buffers at the root (run
# r14: two delay buffers, 75 ps, ahead of the whole register tree, the
# staging SRAM clocked 58 ps before the registers' mean and bucket SRAM 3
# 20 ps after it, estimated at the tree). Their clock pins are taken off
# here and each SRAM is clocked by a buffer of its own on the register
# tree once that is built (post_cts.tcl, clock_sinks.tcl). The top takes
# its register files and slices off in pre_cts_top.tcl.
set ::pge_detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {fakeram*} [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pre_cts: [$inst getName]/clk has no clock connection"
    }
    lappend ::pge_detached_clock_pins [list [$inst getName] clk]
    $iterm disconnect
}
puts "pre_cts: [llength $::pge_detached_clock_pins] SRAM clock pins taken off the tree builder"
