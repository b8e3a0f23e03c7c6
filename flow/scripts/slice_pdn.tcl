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
