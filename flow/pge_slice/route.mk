# ---------------------------------------------------------------------
# route.mk  Slice routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk. The global route settings are passed to the global
# route alone and the detailed route settings to the detailed route
# alone, and each stage reruns only when its own settings change.
#
# The repair at the global route runs again. In run r11 it added 756 hold
# buffers, most of them in the crowded east strip, and its incremental
# route did not end in 30 minutes; the strip is wider now and the inputs'
# least delay is set, which removes most of those buffers.
#
# The global route's wire estimate came within 6 ps of the extracted
# routes at the median (run r12), so its repair keeps a margin of 20 ps.
#
# A few overflowing cells are left to the detailed router (run r14: 16
# overflow in 10 cells in the trial); the overflow left is in the stage's
# log and the run record. The clock nets' spacing rule is taken off
# before the route (pre_global_route_slice.tcl). ASAP7 has no antenna
# diode, and the antenna repair at the end of the stage left no global
# routes behind it when overflow was left (EST-0005 at the parasitics
# estimate that follows, run r14), so it is skipped; check_antennas
# still reports after the detailed route.
#
# The repair at the global route keeps a slew margin of 20%: on run r15's
# extracted routes 124 pins exceeded the 0.32 ns limit at SS, all but two
# by less than 20% (scan enable's clock-gate pins at 0.366 ns, long wires
# in the writer and extractor), while the global route's estimate had left
# 20 over.
pge_slice_GRT_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_slice.tcl \
    SETUP_SLACK_MARGIN=20 \
    SLEW_MARGIN=20 \
    GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion' \
    SKIP_ANTENNA_REPAIR=1

# Detailed routing took 16 to 26 minutes an iteration at first and 8 at
# the end, and stood at 233 violations after ten iterations, most of them
# in the strip between the staging SRAM's pins and the east edge (run
# r11); run r12 stopped after iteration 8 with 294, run r14 after
# iteration 10 with 1,211, 1,145 of them at the strip's south end, which
# its hold buffers had taken from 50% to 80% of its rows. From run r15
# the hold repair uses delay cells (hold_cells.tcl). Run r15's route
# came to 5 violations at iteration 33, all wires stepping from M5 into
# the keep-out's obstruction at its edge, and did not change them in ten
# more iterations, while its "guides tiles" iterations ran on one thread
# and grew to over 15 minutes each. The route therefore ends after
# iteration 34, and the eco stage routes the nets that are left again.
# Run r17's 19 were of the same kind. From run r18 the detailed route
# gets the keep-out's obstruction at the keep-out's own edge, 0.34 um
# inside the global route's (pre_drt_slice.tcl).
# The thread count is pinned here, so that the route repeats exactly. ASAP7
# has no antenna diode, so the antenna repair after it, which would route
# again up to five times, is skipped; check_antennas still reports.
pge_slice_DRT_SETTINGS := \
    PRE_DETAIL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_drt_slice.tcl \
    DETAILED_ROUTE_END_ITERATION=34 \
    NUM_CORES=10 \
    SKIP_ANTENNA_REPAIR_POST_DRT=1

# Timing repair on the routed database and a detailed route of the nets
# it changed (flow/scripts/eco.tcl). The held-net route, which keeps every
# other net as special wiring, copies the held wires without the router's
# patches, and with the repair on it left 4,952 violations on r12's slice
# and 9,785 after one iteration on r15's (run r17);
# PGE_ECO_HOLD=0 routes the whole block from its wires instead. On r15's
# slice that repair met every internal path and left 13 route violations
# after four iterations (run r17). The slice's stage reported only in run
# r17 (setup -10.1 ps, 33 slew misses left on its extracted wires); from
# run r18 it repairs, and routes the whole block. In r18 it met every path
# and left 16 slew misses: its repair of slew found 4 on the estimate that
# it keeps for changed nets, so it now keeps the global route's margin of
# 20%. The nets of the route stage's violations are routed again too.
# Run r18c left 2 slew misses on wires that the repair had estimated from
# placement, and 2 route markers at a macro's edge. From run r19 the stage
# sizes the buffers that drive a slew miss on the extracted wires, guards
# the tracks beside the macros' edges in its route, and runs a second
# pass on the first's extracted wires, which routes the nets of the first
# pass's violations again. It runs at eight threads (six in r18c, twelve
# in r19a), beside the top's stages at eight.
pge_slice_ECO_SETTINGS := \
    PGE_ECO_PASSES=2 \
    SLEW_MARGIN=20 \
    PGE_ECO_REPAIR=1 \
    PGE_ECO_HOLD=0 \
    PGE_ECO_LEFTOVER=1 \
    PGE_ECO_THREADS=8 \
    PGE_ECO_ROUNDS=2 \
    PGE_ECO_ITERATIONS=14 \
    PGE_ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
