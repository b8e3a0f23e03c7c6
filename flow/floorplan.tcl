# ---------------------------------------------------------------------
# floorplan.tcl  Die, slice and keep-out dimensions of both levels
# ---------------------------------------------------------------------

# Plain set lines only, read by the floorplan scripts of both levels and
# by the floorplan check. Lengths in um, with the die origin and each
# slice's local origin at the lower left.

# =====================================================================
# Grids
# =====================================================================

set row_height          0.270
set site_width          0.054
set m4_pitch            0.048

# =====================================================================
# Utilization targets
# =====================================================================

# Cell area over the core less macros, halos and the keep-out
set slice_utilization   0.54
set top_utilization     0.52

# =====================================================================
# Halos
# =====================================================================

# Slice SRAMs, and the register files and slices at the top
set macro_halo          2.000
set top_halo            1.080
set keepout_halo        1.000

# =====================================================================
# Slice outline
# =====================================================================

# First synthesis: 30,195 cells, 3,761.0 um2 of cells, so the free area
# must be at least 3,761.0 / 0.54 = 6,964.8 um2.
#
# The core is the outline less a 1.080 margin (four rows) on each side:
# 135.216 x 92.880 = 12,558.9 um2. The macros take 4 x 702.2 + 1,556.1 =
# 4,365.1 um2, their halos inside the core 923.5 um2, and the keep-out
# with its halo 302.7 um2 more, which leaves 6,967.7 um2 (54.0%
# utilization). The next step down in width (0.432) leaves 6,929.9 um2
# (54.3%).
#
# The height is a multiple of 1.080 so that the core holds whole rows and
# the die height below keeps the mirrored copies' M4 pins on track. The
# width is a multiple of 0.432, the common period of the sites and of
# the M4 and M5 tracks.
set slice_width       137.376
set slice_height       95.040
set slice_margin        1.080

# =====================================================================
# Spine and channel
# =====================================================================

# First synthesis of the top: 51,254 cells, 6,509.7 um2 of cells besides
# the eight register files, so the free area must be at least
# 6,509.7 / 0.52 = 12,518.6 um2.
#
# The top's core leaves out one row at the north and south die edges,
# where the followpins would lie half outside the die. Within it the
# spine and channel cover 71.712 x 199.260 + 2 x 137.376 x 9.720 =
# 16,959.9 um2. The register files take 2,247.2 um2, the halos of the
# slices and register files 1,769.9 um2, and the keep-out with its halo
# 368.0 um2 more, which leaves 12,574.8 um2 (51.8% utilization). The next
# step down in width (0.432) leaves 12,493.4 um2 (52.1%).
#
# The channel is 36 rows, the most within the 10 um limit of a plain
# channel.
set spine_width        71.712
set channel_width       9.720

# =====================================================================
# Die
# =====================================================================

# Width  2 x 137.376 + 71.712 = 346.464
# Height 2 x 95.040 + 9.720   = 199.800
#
# The mirrored copies put a slice pin at local height y on die height
# 199.800 - y. The height is 0.024 above a multiple of the 0.048 M4
# pitch, so pins on the 0.012 track offset stay on track.
set die_width         346.464
set die_height        199.800
set top_row_margin      0.270

# =====================================================================
# Slice copies
# =====================================================================

# Lower left corner of each placed outline. Every copy has its local east
# edge on the spine and its local north edge on the channel.
set slice0_x            0.000
set slice0_y            0.000
set slice0_orient       R0

set slice1_x            0.000
set slice1_y          104.760
set slice1_orient       MX

set slice2_x          209.088
set slice2_y            0.000
set slice2_orient       MY

set slice3_x          209.088
set slice3_y          104.760
set slice3_orient       R180

# =====================================================================
# Keep-out, die frame
# =====================================================================

# Centre 40% of the die in from the east and north edges:
#   x = 0.6 x 346.464 = 207.878, y = 0.6 x 199.800 = 119.880
# The 25 x 25 box straddles the spine's east edge (x 209.088) and lies
# 2.620 above the NE slice's south edge (y 104.760).
set keepout_size       25.000
set keepout_x_lo      195.378
set keepout_y_lo      107.380
set keepout_x_hi      220.378
set keepout_y_hi      132.380

# =====================================================================
# Keep-out, slice frame
# =====================================================================

# The NE copy's share, mapped through R180 about its origin
# (209.088, 104.760): x = 137.376 - (X - 209.088), y = 95.040 -
# (Y - 104.760), clipped to the outline. Every copy blocks it.
set slice_keepout_x_lo 126.086
set slice_keepout_y_lo  67.420
set slice_keepout_x_hi 137.376
set slice_keepout_y_hi  92.420

# =====================================================================
# Top grid
# =====================================================================

# M5 straps over the spine and channel, one VDD and one VSS strap per
# pitch. The top's north and south pins on M5 keep clear of them.
set top_m5_width        0.120
set top_m5_spacing      0.072
set top_m5_pitch        4.320
set top_m5_offset       0.300

# M8 and M9 mesh: a VDD strap on every pitch from the bump origin and a
# VSS strap halfway between, so every pad covers straps of its own net.
set mesh_width          1.600
set mesh_pitch          5.000

# =====================================================================
# Bumps
# =====================================================================

# The array is anchored on the keep-out centre, so one site lies exactly
# over it and is left out. A 15 um pad keeps the west column inside the
# die (its centre is 7.878 from the edge).
set bump_pitch         50.000
set bump_pad_size      15.000
set bump_x_origin     207.878
set bump_y_origin     119.880
