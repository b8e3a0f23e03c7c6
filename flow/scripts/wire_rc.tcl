# ---------------------------------------------------------------------
# wire_rc.tcl  Layer parasitics and the placement wire estimate
# ---------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's signal estimate (0.0323 kohm/um, 0.173 fF/um) read +0.2 ps
# (slice) and -1.0 ps (top) after the tree where the extracted routes of
# run r12 read -271 and -669 ps. On the nets of the worst paths the routes
# ran 1.35 (slice) and 1.50 (top) times their Steiner length, mostly on M2
# and M3 with a via every 0.8 um (vias 46% of the resistance), and coupling
# added 11 to 19% of capacitance. Fitted per Steiner micron, the routes
# give these values at both levels.
set_wire_rc -signal -resistance 5.5e-2 -capacitance 2.43e-1
