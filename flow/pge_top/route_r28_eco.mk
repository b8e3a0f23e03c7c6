# ---------------------------------------------------------------------
# route_r28_eco.mk  Top eco settings of run r28 (not read by the build)
# ---------------------------------------------------------------------

# No makefile includes this file, and CI does not read it. It keeps the
# eco settings under which run r28's top signed off: they name nets and
# buffers of r27's netlist (u_output_stage/net10537, wire12195 and
# wire12194), which the netlist of the port gates and the work-count
# merge does not have, so the eco stage would stop on them now. They run
# at commit bec3315, where flow/pge_top/route.mk carries them and
# flow/scripts/eco.tcl reads them: check out that commit and run
# 'make flow-top-eco'. The reasons for each setting are in route.mk's
# comments at that commit.
pge_top_ECO_SETTINGS_R28 := \
    PGE_ECO_PASSES=5 \
    PGE_ECO_FLAT_SHIFT_P5=12.8/35.6 \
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
    PGE_ECO_SPLITS=u_output_stage/net10537@151.0,105.0 \
    PGE_ECO_DELAY_CELL_MARGIN=10 \
    PGE_ECO_DELAY_DOWNSIZE_P3=5/10 \
    PGE_ECO_OBS_WIDTH_P3=pge_slice/0.1 \
    PGE_ECO_CLOCK_MOVES=wire12195,wire12194 \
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
