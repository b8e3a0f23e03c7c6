# ---------------------------------------------------------------------
# post_global_place.tcl  Scan stitching and checks after global placement
# ---------------------------------------------------------------------

if {$::env(PGE_SCAN)} {
    source $::env(PGE_FLOW_DIR)/scan/scan_stitch.tcl

    # Scan enable tree, from the net that reaches every SE pin
    set enable_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set enable [[$inst findITerm SE] getNet]
            if {$enable ne "NULL" && [$enable getName] ni $enable_nets} {
                lappend enable_nets [$enable getName]
            }
        }
    }
    if {[llength $enable_nets] != 1} {
        error "post_global_place: the SE pins are on [llength $enable_nets] nets ($enable_nets)"
    }
    source $::env(PGE_SCRIPTS)/fanout_tree.tcl

    # The stitching changed nets behind the timer's back.
    estimate_parasitics -placement
    build_fanout_tree [lindex $enable_nets 0] {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 24
} else {
    puts "post_global_place: SCAN=0, no scan chains"
}

# Buffers from placement and scan have no supply connection yet
global_connect

source $::env(PGE_SCRIPTS)/placed_checks.tcl
