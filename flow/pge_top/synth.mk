# ---------------------------------------------------------------------
# synth.mk  Top synthesis settings
# ---------------------------------------------------------------------

export VERILOG_FILES           = $(PGE_TOP_RTL)
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_BLACKBOXES        = pge_slice
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE                = $(PGE_FLOW_DIR)/constraints/pge_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock full and half adders make slow carry chains at this period.
export ADDER_MAP_FILE          =

export SYNTH_CANONICALIZE_TCL  = $(PGE_SCRIPTS)/top_synth.tcl
