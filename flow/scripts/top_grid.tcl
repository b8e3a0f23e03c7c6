# ---------------------------------------------------------------------
# top_grid.tcl  Top M5 strap offset, read after floorplan.tcl
# ---------------------------------------------------------------------

# Sourced by top_pdn.tcl and top_pins.tcl, which must agree on it.
#
# With floorplan.tcl's offset of 0.300 um the first VSS strap sat on the
# die's west edge (x 0.24 to 0.36 um), and its M2-M5 via stacks at every
# VSS rail stood beside the ends of the pair_* pins on M4 in the channel:
# run r17's route left 30 of its 106 violations there, and sign-off's deck
# read M4.AUX.3 (an M4 bend) 8 times at x 0.25 to 0.35 um. One more
# micron puts every pair 1 um further east; the last pair then ends about
# 2.8 um from the east edge, where the payload pins are.
set top_m5_offset 1.300
