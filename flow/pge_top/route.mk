# ---------------------------------------------------------------------
# route.mk  Top routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk. The global route settings are passed to the global
# route alone and the detailed route settings to the detailed route
# alone, and each stage reruns only when its own settings change.
#
# As in the slice (run r11), the repair at the global route is skipped and
# the timing left after routing is repaired on the routed database.
pge_top_GRT_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_top.tcl \
    SKIP_INCREMENTAL_REPAIR=1

# Detailed routing took 24 and 32 minutes for the first two iterations
# at six threads and stood at 7,672 violations (run r11). For the first
# pass it stops after six iterations and leaves the rest to sign-off's DRC
# report. ASAP7 has no antenna diode, so the antenna repair after it,
# which would route again up to five times, is skipped; check_antennas
# still reports.
pge_top_DRT_SETTINGS := \
    DETAILED_ROUTE_END_ITERATION=6 \
    SKIP_ANTENNA_REPAIR_POST_DRT=1

# Timing repair on the routed database, then more detailed routing on
# what is left (flow/scripts/eco.tcl)
pge_top_ECO_SETTINGS := \
    PGE_ECO_REPAIR=0 \
    PGE_ECO_ITERATIONS=3 \
    PGE_ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
