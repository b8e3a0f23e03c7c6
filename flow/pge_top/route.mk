# ---------------------------------------------------------------------
# route.mk  Top routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk. The global route settings are passed to the global
# route alone and the detailed route settings to the detailed route
# alone, and each stage reruns only when its own settings change.
#
# The repair at the global route runs, on the global route's own wire
# estimate, which came within 11 ps of the extracted routes at the median
# in run r12; it keeps a margin of 20 ps. A channel reserve of 50% on M2
# and M3 with resistance-aware routing did not converge in 2.5 hours (run
# r13), so the reserve is r12's, with M5 and M7 at 10% from run r15
# (pre_global_route_top.tcl). As at the slice (run r14), a few
# overflowing cells are left to the detailed router, in the first route
# and in the flow's incremental routes after repair, and the antenna
# repair at the global route, which has no diode to insert in ASAP7, is
# skipped.
pge_top_GRT_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_top.tcl \
    SETUP_SLACK_MARGIN=20 \
    GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion' \
    SKIP_ANTENNA_REPAIR=1

# Detailed routing took 24 and 32 minutes for the first two iterations
# at six threads and stood at 7,672 violations (run r11); run r12 stopped
# after iteration 7 with 114, in two hours at seven threads (22, 33, 27
# and 18 minutes for the first four iterations). It runs after the
# slice's route, alone on the machine, at a pinned fourteen threads. Run
# r17 stopped it after iteration 6 for run time, at 214 violations and
# still falling (24,401, 6,549, 5,519, 1,136, 539, 277, 214; 4.7 minutes
# for the first). From run r18 it may run to iteration 30, and stops
# earlier once clean.
# ASAP7 has no antenna diode, so the antenna repair after it, which would
# route again up to five times, is skipped; check_antennas still reports.
pge_top_DRT_SETTINGS := \
    DETAILED_ROUTE_END_ITERATION=30 \
    NUM_CORES=14 \
    SKIP_ANTENNA_REPAIR_POST_DRT=1

# Timing repair on the routed database, then a detailed route of the whole
# block from its routed wires (flow/scripts/eco.tcl, PGE_ECO_HOLD=0), which
# also carries on the route that the stage above stopped after iteration
# 6. On r15's slice this repair met every internal path and the route of
# the whole block started from its wires (run r17). On the extracted wires
# the repair keeps no setup margin: with the tree's 90 ps (cts.mk), which
# the hold repair may not eat into, it inserted 5 buffers for 487
# endpoints and left -25.5 ps (RSZ-0064, run r17, first pass).
# From run r19 the stage runs two passes, the second on the first's
# extracted wires, and routes the nets of the route stage's violations
# again: its trial on r18's top (eight threads) came from -43.8 ps of
# setup and -37.9 ps of hold, on the constraints read on the extracted
# wires, to -6.0 and 0.0 after the first pass and +1.7 and +9.5 after
# the second. In run r19 the second pass stopped with a segmentation
# fault in its hold repair, after its setup repair had stopped twice on
# RSZ-0074 (a net whose global route reached 50 of its 51 pins), so the
# top runs one pass. From run r20 the top's route has no edge-track
# guards: under guards on M3, M5 and M7 it left 229 violations in run r19,
# and without them (trial r20-t1 on r19's routed database, six threads)
# the route of 512 nets went 1,094, 112, 93, 38, 33, 33, 7, 4, 4
# violations in nine iterations, so the top's route may take 14.
# Port registers over 45 ps from the mean move to the nearest leaf within
# 60 um whose registers lie within 20 ps of it, three to a leaf: on r19's
# final database every one of the 187 over 45 ps had such a leaf within
# 60 um, 111 within 40 um (the slice keeps 40 um and the leaf nearest the
# mean).
# From run r21 the stage runs two passes. The first changes structure
# alone, on the route stage's extracted wires: a repeater midway on each
# clock wire of over 40 ps on the way to a port register over 40 ps late
# (r20: the output stage 52 to 59 ps late at TT and FF behind 65 ps of
# wire from clkbuf_2_2_0_clk_regs), leaf buffers with clock slew over
# 60 ps at SS moved to their registers (r20: 89.7 ps at TT, 40 um away),
# large buffers over the slew limit moved midway to their loads (r20:
# wire14074, 0.362 ns), and u_output_stage/net10537 split at the mouth of
# the gap between the west slices (r20: its global route crossed
# u_slice0's corner and its shorts outlived 44 route iterations). The
# second repairs on the first's extracted wires, and first takes out the
# delay cells on failing setup paths whose hold slack no longer needs
# them (r20: two on payload_ready, 243 ps at SS). Each pass runs in a
# session of its own, since the second detailed route in one session
# stopped with a segmentation fault in its pin access.
# From run r24 the first pass also moves the output stage's two branch
# buffers to their leaves (trial r21-t1 on r21's route: port registers
# 53.1 to 38.7 ps at SS and 59.3 to 41.4 ps at FF after the mean), and
# spreads the buffer chains of scan_in[26] and scan_in[24] evenly over
# their 194 um to u_slice3 (r21: two of four buffers beside each other at
# the south edge, the other two driving 85 and 75 um, -12.5 ps). The
# clock nets that it routes again take M5 to M7, whose one horizontal
# layer is M6: in run r22 the branch buffers' new 100 um input wires went
# on M4 and the registers stayed 49.4 ps (SS) and 54.2 ps (FF) late, where
# r21-t1's had gone on M6 (run r23 put signal nets on M6 and M7 as well,
# and its detailed route stopped on nets it could not reach). The spread
# scan_in chain read as before on r22 (171.6 ps from port to pin,
# -11.0 ps); func mode's false path from scan_in takes it out of setup.
# The second pass sizes gates that drive a slew miss on the extracted
# wires (r21: u_distributor/_2779_, INVx2, 0.344 ns). Run r22's guard
# boxes at r21's four edge spacing markers (PGE_ECO_GUARD_BOXES) are not
# set: the one on M4 beside u_slice2 blocked the slice's pins there, and
# the route ended with 28 violations, shorts among them.
# Output ports with under 15 ps of hold at the top get their buffer
# swapped for a delay cell: flat timing, whose mean clock arrival counts
# the slices' registers, read scan_out[33] at -4.4 ps on r21, met here.
# From run r26 a third pass repairs on the second's extracted wires: the
# delay cells on paths under 5 ps of setup slack take the smallest of
# their family that keeps 10 ps of hold (run r24's sign-off read setup
# -5.0 ps on payload_ready into u_output_stage/payload_data[48], through
# an HB4xp67 of 155 ps at SS with 63.4 ps of hold through it; a test on
# r24's database made it HB1xp67, setup +50.9 ps and hold +37.3 ps), and
# its detailed route holds wires to the slices' obstructions at the
# wide-metal spacing that sign-off checks (r24: two wire ends 0.061 um
# from a slice, where the router holds the minimum, 0.024 um on M4).
# From run r27 a fourth pass repairs on the third's extracted wires. In
# r26 the third pass's own hold repair (10 ps margin) put delay on
# axi_arready's paths into u_read_merge after its setup repair had met
# them, and its route took them to -4.0 ps at SS (sign-off; the same
# paths read -3.1 ps in this stage's timer on sign-off's parasitics,
# the rest being sign-off's clock-gate views). No pass followed. The
# fourth repairs setup and hold with a setup margin of 5 ps, which the
# hold repair keeps on the paths it delays. Its route guards the last M5
# track beside the west edges of u_slice2 and u_slice3: a via from M4 or
# M6 onto that track (x 196.032 to 196.056 um) has its landing end
# 0.061 um from the slice's obstruction, under the wide-metal spacing of
# 0.072 um that sign-off holds (r26's two markers, net14073 on M4 and
# net10288 on M6), and the router, told the obstruction's wide width,
# reported them and did not clear them in 11 iterations. The boxes stop
# 0.036 um short of the edge, so the slices' pins, which the router
# reaches by M5 vias on the next track inside the edge, stay open (trial
# r21b guarded eight tracks and pushed a net onto a VDD pin), and they
# stay out of the band from 110.16 to 111.0 um at u_slice3's south-west
# corner, where the wires to its pins come off M5 with no marker. Their
# design-rule width is M5's minimum, so that the next track keeps its
# minimum spacing and not the wide-metal one.
# Passes 2 to 5, and the touch-up pass, also repair the port paths
# against the mean clock arrival that flat timing counts from, the
# slices' registers among them (eco_flat_shift.tcl), with each corner's
# own offset from the top's mean. On the database after the first pass
# (run r31; flat sessions in sta with the slice's final netlist and
# parasitics and func mode's constraints) the flat mean lay 28.7 ps
# before the top's at SS and 9.1 ps before it at FF, since the top's tree
# clocks the slices early; the inputs' hold and the outputs' setup are the
# sides that this makes harder.
# From run r31 (the RTL of the port gates and the work-count merge, laid
# out anew as run r30) the passes name no net or buffer of an older
# netlist. Run r28's settings, which split u_output_stage/net10537 and
# moved the clock buffers wire12195 and wire12194 of r27's netlist, are
# kept in route_r28_eco.mk beside this file, which no build reads; they
# run at commit bec3315. On r30's route the first pass without them (a
# trial on a copy of the routed database) took the route from 503
# violations to the route stage's three in eight iterations, with no
# DRT-1231.
pge_top_ECO_SETTINGS := \
    PGE_ECO_PASSES=5 \
    PGE_ECO_FLAT_SHIFT_P2=slow:-28.7,fast:-9.1 \
    PGE_ECO_FLAT_SHIFT_P3=slow:-28.7,fast:-9.1 \
    PGE_ECO_FLAT_SHIFT_P4=slow:-28.7,fast:-9.1 \
    PGE_ECO_FLAT_SHIFT_P5=slow:-28.7,fast:-9.1 \
    PGE_ECO_SETUP_MARGIN_P5=5 \
    PGE_ECO_DELAY_DOWNSIZE_P5=5/10 \
    PGE_ECO_OBS_WIDTH_P5=pge_slice/0.1 \
    PGE_ECO_GUARD_BOXES_P5=M5:196.044:0.0:196.092:100.44:0.024,M5:196.044:111.0:196.092:210.6:0.024 \
    PGE_ECO_SETUP_MARGIN_P4=5 \
    PGE_ECO_DELAY_DOWNSIZE_P4=5/10 \
    PGE_ECO_OBS_WIDTH_P4=pge_slice/0.1 \
    PGE_ECO_GUARD_BOXES_P4=M5:196.044:0.0:196.092:100.44:0.024,M5:196.044:111.0:196.092:210.6:0.024 \
    PGE_ECO_PASS_SESSIONS=1 \
    PGE_ECO_FIRST_PASS=structure \
    PGE_ECO_CLOCK_REPEATERS=40/40 \
    PGE_ECO_LEAF_MOVES=60/15 \
    PGE_ECO_SLEW_MOVES=5 \
    PGE_ECO_DELAY_CELL_MARGIN=10 \
    PGE_ECO_DELAY_DOWNSIZE_P3=5/10 \
    PGE_ECO_OBS_WIDTH_P3=pge_slice/0.1 \
    PGE_ECO_RESPACE='scan_in[26],scan_in[24]' \
    PGE_ECO_SLEW_GATES=1 \
    PGE_ECO_STRUCTURE_CLOCK_LAYERS=M5-M7 \
    PGE_ECO_PORT_HOLD=15 \
    PGE_ECO_EDGE_GUARDS=none \
    PGE_ECO_PORT_LEAVES=60/3/20 \
    SETUP_SLACK_MARGIN=0 \
    PGE_ECO_REPAIR=1 \
    PGE_ECO_HOLD=0 \
    PGE_ECO_LEFTOVER=1 \
    PGE_ECO_THREADS=14 \
    PGE_ECO_ITERATIONS=14 \
    PGE_ECO_HOLD_CELL=BUFx2_ASAP7_75t_R

# Touch-up pass (flow.mk's touchup stage): a sixth pass of eco.tcl, in a
# session of its own, on the eco stage's routed database. In run r31 the
# fifth pass left sign-off's setup at -18.5 ps (func, SS) on 17 paths
# from payload_ready into u_output_stage's queue registers: each pass
# made the delay cells on those paths smaller (HB4xp67 to HB1xp67, hold
# slack about 55 to 30 ps), and its hold repair, held to a 10 ps margin,
# then put new HB4xp67 cells on the same paths (9 in the fifth pass,
# u_output_stage/hold16238 of 157 ps among them), while the setup repair
# of passes 3 to 5 stopped each time on RSZ-0074 at
# u_output_stage/net15186. This pass makes the delay cells on paths
# under 3 ps of setup smaller again, keeping 1 ps of hold through each on
# the flow's constraints with the flat shift (so about 10 ps on the top's
# own for the input paths), and repairs hold only where it is missed (a
# margin of 0): sign-off read hold met before it. Its route takes the net
# of the eco stage's last violation again (an M2 wire end 0.013 um from
# u_slice2's west edge, slice_pay_slot[47], whose slice pin is on M4),
# under the fifth pass's guards and an M2 strip from x 196.100 um to the
# west edges of u_slice2 and u_slice3 (196.128 um). The last M3 track
# before that edge is x 196.101 um; a VIA23 on it has M2 out to
# 196.115 um, under the 0.018 um spacing to the slice's M2 obstruction,
# which is the marker. The strip overlaps that landing alone: a VIA23 on
# the track before (x 196.065 um, M2 to 196.079 um) keeps 0.021 um from
# it, and the M2 rails end at x 195.048 um. With the strips the route of
# 9 nets ended clean and sign-off's routing check passed (run r32). Four
# earlier versions (run r31):
# - 5 ps and 10 ps left sign-off at -5.4 ps on 13 of those paths,
#   through u_output_stage/hold15187 (HB4xp67, 132 ps), which the flat
#   shift's 9.1 ps of input hold kept;
# - 15 ps and 1 ps made 56 of 61 cells smaller, down to 3 ps of hold on
#   paths inside the top, more than the misses needed;
# - guards on M2 beside u_slice2 did not clear the marker: from y 25.9 to
#   26.4 um it moved to y 26.649 um, and along the whole west edge
#   (x 195.6 to 196.128 um) the route went 203, 143, 143, 70, 44 and 43
#   against the wires that reach the slice's pins over M2 there, and was
#   stopped;
# - this version without the M2 strips kept the marker at y 26.145 um.
pge_top_TOUCHUP_PASS := 6
pge_top_TOUCHUP_SETTINGS = \
    $(filter-out PGE_ECO_PASSES=%,$(pge_top_ECO_SETTINGS)) \
    PGE_ECO_PASSES=6 \
    PGE_ECO_FIRST=6 \
    PGE_ECO_STAGE_DRC=$(PGE_BUILD)/pge_top/reports/asap7/pge_top/base/5_4_eco_p5_drc_1.rpt \
    PGE_ECO_FLAT_SHIFT_P6=slow:-28.7,fast:-9.1 \
    PGE_ECO_SETUP_MARGIN_P6=5 \
    PGE_ECO_DELAY_DOWNSIZE_P6=3/1 \
    PGE_ECO_OBS_WIDTH_P6=pge_slice/0.1 \
    PGE_ECO_GUARD_BOXES_P6=M5:196.044:0.0:196.092:100.44:0.024,M5:196.044:111.0:196.092:210.6:0.024,M2:196.100:0.0:196.128:100.44,M2:196.100:111.0:196.128:210.6 \
    HOLD_SLACK_MARGIN=0
