# ---------------------------------------------------------------------
# top_pdn.tcl  Top power grid, M1 to M9, fed at the bumps
# ---------------------------------------------------------------------

# The spine and channel get followpins and M5 and M6 straps. M7 runs over
# the whole die and lands on the slices' M6 pins. M8 and M9 form a dense
# mesh of interleaved VDD and VSS straps aligned to the bump array, and
# top_bump_pins.tcl then makes the M9 strap pieces under each pad the
# supply pins, so that nothing else feeds the grid. ORFS runs pdngen
# after this file.

source $::env(PGE_FLOW_DIR)/floorplan.tcl
source $::env(PGE_SCRIPTS)/top_grid.tcl

# =====================================================================
# Supply nets
# =====================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Core grid
# =====================================================================

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $top_m5_width -spacing $top_m5_spacing \
    -pitch $top_m5_pitch -offset $top_m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 0.513

# The crossbar and the banks switch most and the missing bump leaves the
# least supply at mid-die, so M6 is doubled over the bank columns. The band
# is taken from the placed banks and their halos, because the columns are
# split by the channel and reach past a band sized for unbroken columns.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set bank_y_lo $die_height
set bank_y_hi 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        set bank_y_lo [expr {min($bank_y_lo, [$box yMin] / double($dbu) - $top_halo)}]
        set bank_y_hi [expr {max($bank_y_hi, [$box yMax] / double($dbu) + $top_halo)}]
    }
}
if {$bank_y_hi <= $bank_y_lo} {
    error "top_pdn: no reorder banks placed, so the M6 band has no extent"
}
set band_first [expr {int(floor(($bank_y_lo - 2.673) / 4.320))}]
set band_last  [expr {int(ceil(($bank_y_hi - 2.673) / 4.320))}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 \
    -offset [format %.3f [expr {$band_first * 4.320 + 2.673}]] \
    -number_of_straps [expr {$band_last - $band_first + 1}]
puts [format "top_pdn: doubled M6 band from y %.3f to %.3f over the banks at %.3f to %.3f" \
    [expr {$band_first * 4.320 + 2.673}] [expr {$band_last * 4.320 + 2.673 + 0.672}] $bank_y_lo $bank_y_hi]

# The worst VSS drop lies in the slices midway between VSS bumps, where M7
# is the only top layer under the mesh (2.0% in run r12, at u_slice1). An
# extra VSS strap between the pairs takes it to about 1.6% for one M7
# track in eight.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.320 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.400 -offset 3.700 -nets VSS

# Mesh straps with a VDD strap centred on every bump pitch from the bump
# origin and a VSS strap halfway between. pdngen's offset is the centre
# of the first strap.
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [format %.3f [expr {fmod($bump_y_origin, $mesh_pitch)}]] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [format %.3f [expr {fmod($bump_x_origin, $mesh_pitch)}]] -starts_with POWER

# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =====================================================================
# Slices
# =====================================================================

# Their M6 straps are their supply pins, crossed by the M7 straps.
define_pdn_grid -name slices -macro -cells pge_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# =====================================================================
# Reorder banks
# =====================================================================

# Horizontal M4 supply rails, crossed by M5 at twice the core density
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo [list $top_halo $top_halo $top_halo $top_halo] -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.600
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
