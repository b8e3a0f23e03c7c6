# ---------------------------------------------------------------------
# pre_cts_top.tcl  Top clock tree set-up
# ---------------------------------------------------------------------

source $::env(PGE_SCRIPTS)/pre_cts.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =====================================================================
# Sinks taken off the tree builder
# =====================================================================

# The tree builder puts every sink with an insertion delay, the clock
# gates included, on one macro tree and balances that tree against the
# largest delay with chains of delay buffers. With the slices on it, the
# gates were clocked through 7 to 10 such buffers and 128 ps apart (r12).
# The slice clock pins are therefore detached here and driven by a branch
# of their own, balanced to the slice views' insertion delay once the tree
# is built (post_cts_top.tcl).
#
# The register files would be clocked with the slices, well before the
# flops that write and read them. They are joined to the register tree
# after it is built.
set ::pge_detached_clock_pins {}
set ::pge_slice_clock_pins    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        set pins {rclk wclk}
    } elseif {$master eq "pge_slice"} {
        set pins {clk}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pre_cts_top: [$inst getName]/$pin has no clock connection"
        }
        if {$master eq "pge_slice"} {
            lappend ::pge_slice_clock_pins [list [$inst getName] $pin]
        } else {
            lappend ::pge_detached_clock_pins [list [$inst getName] $pin]
        }
        $iterm disconnect
    }
}
if {[llength $::pge_detached_clock_pins] != 16} {
    error "pre_cts_top: [llength $::pge_detached_clock_pins] register file clock pins found, 16 expected"
}
if {[llength $::pge_slice_clock_pins] != 4} {
    error "pre_cts_top: [llength $::pge_slice_clock_pins] slice clock pins found, 4 expected"
}
puts "pre_cts_top: 16 register file and 4 slice clock pins detached"

# =====================================================================
# Clock gates at their registers
# =====================================================================

# Each gate's output net is the first level of its branch, and the placer
# left the gates a median 12.6 um and at most 63 um from the centre of
# their flops (r12). Each gate is moved to that centre, so that its branch
# is short and the gate's input is one more leaf of the tree. The detailed
# placement after the tree legalizes it.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        error "pre_cts_top: clock gate [$inst getName] drives nothing"
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "pre_cts_top: clock gate [$inst getName] has no registers"
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$sum_x / $count - [$box getDX] / 2}] [expr {$sum_y / $count - [$box getDY] / 2}]
    incr gate_count
}
puts "pre_cts_top: $gate_count clock gates moved to the centre of their registers"

# =====================================================================
# Tree builder settings
# =====================================================================

# Leaves of at most 16 sinks within 30 um, for the flops and for the
# gates alike. The builder's own choice in r12 (20 sinks within 50 um)
# left 19 registers above the 60 ps clock slew limit at the typical
# corner. The gates' default of 4 sinks within 300 um is meant for a few
# large macros. BUFx24 in LVT at the root and the leaves, as in r12.
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size          16 \
    -sink_clustering_max_diameter  30 \
    -macro_clustering_size         16 \
    -macro_clustering_max_diameter 30 \
    -root_buf                      BUFx24_ASAP7_75t_L \
    -buf_list                      BUFx24_ASAP7_75t_L \
    -repair_clock_nets]
