# ---------------------------------------------------------------------
# floorplan.tcl  Small floorplan for the check's test cases
# ---------------------------------------------------------------------

# A 50 um slice on a 120 x 110 um die, with the keep-out 40% in from the
# north and east edges and its NE slice part in the slice frame.

set slice_utilization   0.54
set top_utilization     0.52
set keepout_halo        1.000

set slice_width        50.000
set slice_height       50.000

set die_width         120.000
set die_height        110.000

set slice0_x            0.000
set slice0_y            0.000
set slice0_orient       R0
set slice1_x            0.000
set slice1_y           60.000
set slice1_orient       MX
set slice2_x           70.000
set slice2_y            0.000
set slice2_orient       MY
set slice3_x           70.000
set slice3_y           60.000
set slice3_orient       R180

set keepout_size       25.000
set keepout_x_lo       59.500
set keepout_y_lo       53.500
set keepout_x_hi       84.500
set keepout_y_hi       78.500

set slice_keepout_x_lo 35.500
set slice_keepout_y_lo 31.500
set slice_keepout_x_hi 50.000
set slice_keepout_y_hi 50.000
