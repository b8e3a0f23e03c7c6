# ---------------------------------------------------------------------
# slice_pdn.tcl  Slice power grid, M1 to M6
# ---------------------------------------------------------------------

# M6 straps are the slice's supply pins. The top lands its M7 straps on
# them, so they run the full core width at an even pitch.

# =====================================================================
# Supply nets
# =====================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Standard cell grid
# =====================================================================

define_pdn_grid -name slice -voltage_domains CORE -pins M6

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
# At 2.16 um (run r13) the straps and their M2-M5 via stacks took 5% of
# the M3 and 8% of the M5 routing resources, and the global route
# overflowed on M3 at the mouth of the channel beside bucket SRAM 3 (126
# overflow on the placed database; 0 at 4.32 um, run r14). The 4.8% VDD
# drop of run r12 came from the SRAM grid's halo, removed below.
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 0.513

# A row that ends beside a macro, or at the core's east edge, was fed
# from one side only: the straps at 4.32 um pitch left stubs of M1 and M2
# rail up to 4.3 um long past the last strap, and sign-off's worst drop of
# run r17 sat at the ends of such stubs under clock buffers (VDD 0.431% at
# the east edge, VSS 0.409% beside bucket SRAM 3, against 0.4%). So each
# such row end more than 1.5 um from the nearest strap gets a strap pair of
# its own over its last 0.65 um.
proc pge_row_end_straps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set halo  2.0
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend edges [list hi [expr {[$box xMin] / double($dbu) - $halo}] [$box yMin] [$box yMax]]
        lappend edges [list lo [expr {[$box xMax] / double($dbu) + $halo}] [$box yMin] [$box yMax]]
    }
    set ends [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach side {lo hi} x [list [$box xMin] [$box xMax]] {
            set x_um [expr {$x / double($dbu)}]
            set beside 0
            if {$side eq "hi" && $x == [$core xMax]} {
                set beside 1
            }
            foreach edge $edges {
                lassign $edge edge_side edge_x y_lo y_hi
                if {$edge_side eq $side && abs($x_um - $edge_x) < 0.1
                    && [$box yMax] > $y_lo && [$box yMin] < $y_hi} {
                    set beside 1
                }
            }
            if {$beside} {
                dict set ends "$side $x" [list $side $x_um]
            }
        }
    }
    # pdngen centres a pair's VSS strap on its offset and draws the VDD
    # strap one spacing further east, so VDD's west edge lies 0.132 um past
    # the offset (read on run r17's floorplan)
    set shift 0.132
    set placed {}
    dict for {key end} $ends {
        lassign $end side x_um
        # Nearest regular pair on the row's side of the end
        set k [expr {($x_um - $core_x - 0.300 - $shift) / 4.320}]
        if {$side eq "hi"} {
            set strap [expr {$core_x + 0.300 + $shift + floor($k) * 4.320}]
            set stub  [expr {$x_um - ($strap + 0.120)}]
            # pdngen drops a pair that ends within about 0.7 um of the
            # core's edge (tried on run r17's floorplan), so the pair at
            # the east edge stands 0.98 um in
            set left  [expr {min($x_um - 0.450, [$core xMax] / double($dbu) - 0.980)}]
        } else {
            set strap [expr {$core_x + 0.300 + $shift + ceil($k) * 4.320}]
            set stub  [expr {$strap - 0.192 - $x_um}]
            set left  [expr {$x_um + 0.338}]
        }
        set offset [expr {$left - $shift - $core_x}]
        if {$stub <= 1.5} {
            continue
        }
        add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 \
            -offset [format %.3f $offset] -number_of_straps 1
        lappend placed [format "%s end at %.3f um (stub %.2f um)" $side $x_um $stub]
    }
    foreach line $placed {
        puts "slice_pdn: strap pair at row $line"
    }
    puts "slice_pdn: [llength $placed] strap pairs at row ends"
}
pge_row_end_straps

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# =====================================================================
# SRAM grid
# =====================================================================

# The SRAMs' supply rails are horizontal M4 across the whole macro, so
# M5 straps cross them and step up to M6. The grid has no halo, because a
# 2 um halo cut the core's M5 straps short of the macro and left the first
# VDD rail above the staging SRAM without a via for 43 um (run r12).
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.000

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
