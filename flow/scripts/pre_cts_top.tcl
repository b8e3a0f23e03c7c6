# ---------------------------------------------------------------------
# pre_cts_top.tcl  Register files taken off the macro tree
# ---------------------------------------------------------------------

source $::env(PGE_SCRIPTS)/pre_cts.tcl

# The tree builder puts the register files on one tree with the slices,
# which it balances against the slices' insertion delay, so the banks would
# be clocked well before the flops that write and read them. Their clock
# pins are detached here and joined to the register tree after it is
# built (post_cts_top.tcl).
set block [ord::get_db_block]
set ::pge_detached_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pre_cts_top: [$inst getName]/$pin has no clock connection"
        }
        lappend ::pge_detached_clock_pins [list [$inst getName] $pin]
        $iterm disconnect
    }
}
if {[llength $::pge_detached_clock_pins] != 16} {
    error "pre_cts_top: [llength $::pge_detached_clock_pins] register file clock pins found, 16 expected"
}
puts "pre_cts_top: [llength $::pge_detached_clock_pins] register file clock pins detached"
