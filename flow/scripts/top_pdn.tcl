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
# least supply at mid-die, so M6 is doubled over the bank columns' height.
set bank_column [expr {4 * 33.600 + 6 * $top_halo}]
set band_lo     [expr {$die_height / 2.0 - $bank_column / 2.0}]
set band_count  [expr {int($bank_column / 4.320)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 \
    -offset [format %.3f [expr {floor($band_lo / 4.320) * 4.320 + 0.513 + 2.160}]] \
    -number_of_straps $band_count

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.320 -pitch 5.400 -offset 1.000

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
