# ---------------------------------------------------------------------
# route.mk  Top routing settings
# ---------------------------------------------------------------------

# Read by flow/flow.mk. Each stage takes its own settings here and runs
# again only when they change. The runs that led to each setting are in
# the run table (runs/README.rst) and its records.

# Global route: the repair runs on the global route's own wire estimate,
# with a setup margin of 20 ps, under the channel reserve and layer
# settings of pre_global_route_top.tcl. A few overflowing cells are left
# to the detailed router. ASAP7 has no antenna diode, so the antenna
# repair is skipped; check_antennas still reports after the detailed
# route.
pge_top_GRT_SETTINGS := \
    PRE_GLOBAL_ROUTE_TCL=$(PGE_FLOW)/scripts/pre_global_route_top.tcl \
    SETUP_SLACK_MARGIN=20 \
    GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion' \
    SKIP_ANTENNA_REPAIR=1

# Detailed route: after the slice's route, alone on the machine, at a
# pinned fourteen threads, so that it repeats exactly; up to 30
# iterations, ending earlier once clean. The antenna repair after it is
# skipped as above.
pge_top_DRT_SETTINGS := \
    DETAILED_ROUTE_END_ITERATION=30 \
    NUM_CORES=14 \
    SKIP_ANTENNA_REPAIR_POST_DRT=1

# Eco stage (flow/scripts/eco.tcl): five passes on the routed database,
# each in a session of its own (PGE_ECO_PASS_SESSIONS=1). Each pass
# repairs on the extracted wires of the one before and ends with a
# detailed route of the whole block from its wires (PGE_ECO_HOLD=0) at
# fourteen threads and up to 14 iterations, which also routes the nets of
# the earlier route's violations again (PGE_ECO_LEFTOVER=1). No tracks
# beside the macros are guarded (PGE_ECO_EDGE_GUARDS=none).
#
# Pass 1 changes structure alone (PGE_ECO_FIRST_PASS=structure), on the
# route stage's extracted wires:
# - a BUFx24 repeater midway on each clock wire of over 40 ps on the way
#   to a register clocked over 40 ps after the mean
#   (PGE_ECO_CLOCK_REPEATERS=40/40), and the clock nets that it routes
#   again kept on M5 to M7, whose one horizontal layer is M6
#   (PGE_ECO_STRUCTURE_CLOCK_LAYERS);
# - clock buffers whose registers see over 60 ps of slew at SS moved to
#   their sinks' centre when it lies over 15 um away
#   (PGE_ECO_LEAF_MOVES=60/15), and buffers of x12 and larger that drive
#   a pin over the slew limit moved midway between their input's driver
#   and their loads' centre when that lies over 5 um away
#   (PGE_ECO_SLEW_MOVES=5);
# - the buffer chains of scan_in[26] and scan_in[24] spread evenly along
#   their way to u_slice3 (PGE_ECO_RESPACE).
#
# Passes 2 to 5 repair timing:
# - gates that drive a slew miss sized up (PGE_ECO_SLEW_GATES=1);
# - port registers clocked over 45 ps from the mean moved to the nearest
#   leaf within 60 um whose registers lie within 20 ps of it, three to a
#   leaf (PGE_ECO_PORT_LEAVES=60/3/20);
# - delay cells on failing setup paths taken out where 10 ps of hold
#   stays through them (PGE_ECO_DELAY_CELL_MARGIN=10);
# - setup with no margin (SETUP_SLACK_MARGIN=0), from pass 4 with 5 ps
#   (PGE_ECO_SETUP_MARGIN_P<pass>), which the hold repair keeps on the
#   paths that it delays; hold with the flow's 10 ps margin (cts.mk), and
#   a BUFx2 ahead of one pin of each path that the repair leaves short
#   (PGE_ECO_HOLD_CELL);
# - output ports under 15 ps of hold get their buffer swapped for a delay
#   cell (PGE_ECO_PORT_HOLD=15);
# - from pass 3, the delay cells on paths under 5 ps of setup take the
#   smallest of their family that keeps 10 ps of hold
#   (PGE_ECO_DELAY_DOWNSIZE_P<pass>=5/10), and the router holds wires to
#   the slices' obstructions at the wide-metal spacing that sign-off
#   checks, with the obstructions 0.1 um wide to it
#   (PGE_ECO_OBS_WIDTH_P<pass>);
# - in passes 4 and 5, guards on the last M5 track beside the west edges
#   of u_slice2 and u_slice3 (x 196.044 to 196.092 um,
#   PGE_ECO_GUARD_BOXES_P<pass>): a via onto that track would land
#   0.061 um from the slice's obstruction, under the wide-metal spacing
#   of 0.072 um. The boxes stop 0.036 um short of the edge, so that the
#   slices' pins, which the router reaches by M5 vias on the next track,
#   stay open, and they leave out the band from 110.16 to 111.0 um at
#   u_slice3's south-west corner. Their width is M5's minimum, so the next
#   track keeps the minimum spacing.
#
# Passes 2 to 5, and the touch-up pass below, also repair the port paths
# against the mean clock arrival that flat timing counts from, the
# slices' registers among them (eco_flat_shift.tcl), with each corner's
# own offset from the top's mean (PGE_ECO_FLAT_SHIFT_P<pass>). On the
# database after the first pass (run r31; flat sessions in sta with the
# slice's final netlist and parasitics and func mode's constraints) the
# flat mean lay 28.7 ps before the top's at SS and 9.1 ps before it at
# FF, since the top's tree clocks the slices early; the inputs' hold and
# the outputs' setup are the sides that this makes harder.
#
# The passes name no net or cell of the netlist. The settings of the
# layout before the reset and rate mends, which split
# u_output_stage/net10537 and moved the clock buffers wire12195 and
# wire12194 of that netlist, are kept in route_r28_eco.mk beside this
# file, which no build reads; they run at commit bec3315.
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

# Touch-up stage (flow.mk): a sixth pass of eco.tcl, in a session of its
# own, on the eco stage's routed database (kept as 5_4_eco_out.odb):
# - the delay cells on paths under 3 ps of setup take the smallest of
#   their family that keeps 1 ps of hold on the flow's constraints with
#   the flat shift (PGE_ECO_DELAY_DOWNSIZE_P6=3/1), and hold is repaired
#   only where it is missed (HOLD_SLACK_MARGIN=0): the fifth pass's hold
#   repair puts delay cells back on payload_ready's paths into the
#   output stage that its downsizing had made smaller, and its setup
#   repair stops on RSZ-0074 (no global route to every pin);
# - its route takes the nets of the eco stage's violations again, under
#   the fifth pass's guards and two M2 strips from x 196.100 um to the
#   west edges of u_slice2 and u_slice3 (196.128 um). The last M3 track
#   before that edge is x 196.101 um; a VIA23 on it has M2 out to
#   196.115 um, under the 0.018 um spacing to the slice's M2 obstruction.
#   The strips cover that landing alone: a VIA23 on the track before
#   (x 196.065 um, M2 to 196.079 um) keeps 0.021 um from them, and the M2
#   rails end at x 195.048 um.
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
