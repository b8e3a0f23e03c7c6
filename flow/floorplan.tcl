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

# Synthesis at WAIT_DEPTH 96: 33,143 cells, 4,221.1 um2 of cells, of
# which 5,420 flops. The scan swap at the floorplan adds 0.073 um2 a flop,
# so the rows start with 4,616.2 um2 of cells, and the free area must be
# at least 4,616.2 / 0.54 = 8,548.6 um2.
#
# The core is the outline less a 1.080 margin (four rows) on each side:
# 147.312 x 98.280 = 14,477.8 um2. The macros take 4 x 702.2 + 1,556.1 =
# 4,365.1 um2, their halos inside the core 923.5 um2, and the keep-out
# with its halo 638.6 um2 more, which leaves 8,550.7 um2 (54.0%
# utilization). The next step down in width (0.432) leaves 8,510.6 um2
# (54.2%).
#
# The height is a multiple of 1.080 so that the core holds whole rows and
# the die height below keeps the mirrored copies' M4 pins on track. The
# width is a multiple of 0.432, the common period of the sites and of
# the M4 and M5 tracks.
set slice_width       149.472
set slice_height      100.440
set slice_margin        1.080

# =====================================================================
# Spine and channel
# =====================================================================

# Synthesis of the top: 28,096 cells, 3,981.0 um2 of cells besides the
# eight register files, of which 6,083 flops, so the rows start with
# 4,424.5 um2 of cells and the free area must be at least
# 4,424.5 / 0.52 = 8,508.6 um2.
#
# The top has no rows within one row of the north and south die edges,
# where the followpins would lie half outside the die. Without those the
# spine and channel cover 46.656 x 210.060 + 2 x 149.472 x 9.720 =
# 12,706.3 um2. The register files take 2,247.2 um2, the halos of the
# slices and register files 1,845.5 um2, and the keep-out with its halo
# 32.1 um2 more, which leaves 8,581.5 um2 (51.6% utilization). The next
# step down in width (0.432) leaves 8,495.5 um2 (52.1%).
#
# The channel is 36 rows, the most within the 10 um limit of a plain
# channel.
set spine_width        46.656
set channel_width       9.720

# =====================================================================
# Die
# =====================================================================

# Width  2 x 149.472 + 46.656 = 345.600
# Height 2 x 100.440 + 9.720  = 210.600
#
# The mirrored copies put a slice pin at local height y on die height
# 210.600 - y. The height is 0.024 above a multiple of the 0.048 M4
# pitch, so pins on the 0.012 track offset stay on track.
set die_width         345.600
set die_height        210.600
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
set slice1_y          110.160
set slice1_orient       MX

set slice2_x          196.128
set slice2_y            0.000
set slice2_orient       MY

set slice3_x          196.128
set slice3_y          110.160
set slice3_orient       R180

# =====================================================================
# Keep-out, die frame
# =====================================================================

# Centre 40% of the die in from the east and north edges:
#   x = 0.6 x 345.600 = 207.360, y = 0.6 x 210.600 = 126.360
# The 25 x 25 box reaches 1.268 into the spine from its east edge
# (x 196.128) and lies 3.700 above the NE slice's south edge (y 110.160).
set keepout_size       25.000
set keepout_x_lo      194.860
set keepout_y_lo      113.860
set keepout_x_hi      219.860
set keepout_y_hi      138.860

# =====================================================================
# Keep-out, slice frame
# =====================================================================

# The NE copy's share, mapped through R180 about its origin
# (196.128, 110.160): x = 149.472 - (X - 196.128), y = 100.440 -
# (Y - 110.160), clipped to the outline. Every copy blocks it.
set slice_keepout_x_lo 125.740
set slice_keepout_y_lo  71.740
set slice_keepout_x_hi 149.472
set slice_keepout_y_hi  96.740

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
# over it and is left out. A 14 um pad keeps the west column inside the
# die (its centre is 7.360 from the edge).
set bump_pitch         50.000
set bump_pad_size      14.000
set bump_x_origin     207.360
set bump_y_origin     126.360
