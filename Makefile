# ---------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Matelasse-PGE
# ---------------------------------------------------------------------

.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/netsim/netsim.mk
include flow/handoff.mk

SIGNOFF_JOBS ?= 8
SIGNOFF_DIR  := build/signoff-make

# =====================================================================
# Function: testbench, coverage and mutants
# =====================================================================

# One run of the sign-off command per level, each in its own folder
# because a run empties its folder first. Mutants and coverage rerun the
# bench many times, so they go with it.
.PHONY: bench
bench:
	signoff run signoff/pge_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/slice-bench
	signoff run signoff/pge_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/top-bench

# =====================================================================
# Protocol models, outside CI
# =====================================================================

.PHONY: model
model:
	model/run.sh

# =====================================================================
# Early constraint checks and the floorplan check
# =====================================================================

.PHONY: early
early: flow-slice-views flow-top-synth
	signoff run signoff/pge_slice.toml -j $(SIGNOFF_JOBS) --early $(pge_slice_RESULTS)/3_place.odb --out $(SIGNOFF_DIR)/slice-early
	signoff run signoff/pge_top.toml -j $(SIGNOFF_JOBS) --early $(pge_top_RESULTS)/1_2_yosys.v --out $(SIGNOFF_DIR)/top-early

.PHONY: check-floorplan
check-floorplan: flow-slice-place
	scripts/check_floorplan.py --level pge_slice --odb $(pge_slice_RESULTS)/3_place.odb --pending signoff/pending

# CI stops the slice at placement, so its views for the top's early check
# come from the placed database there.

# =====================================================================
# Full sign-off, outside CI
# =====================================================================

# Both levels to GDS, the sign-off command at each level (the slice first,
# because the top's levels check reads its report), then the project's own
# scripts on the final databases and netlists. Every step runs even after
# a failure, and the summary counts them.
SIGNOFF_FULL := build/signoff-full

.PHONY: signoff signoff-slice signoff-top own-checks flat-timing
signoff:
	scripts/ci_steps flow-slice-final flow-slice-views flow-top-final \
	    signoff-slice signoff-top own-checks

signoff-slice: flow-slice-final
	signoff run signoff/pge_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FULL)/pge_slice

signoff-top: flow-top-final
	signoff run signoff/pge_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FULL)/pge_top

flat-timing:
	scripts/flat_timing $(SIGNOFF_FULL)/pge_top $(SIGNOFF_FULL)/pge_slice build/flat-timing

# The proof behind func mode's false path from scan_in (pge_top.func.sdc)
.PHONY: scan-in-proof
scan-in-proof:
	scripts/scan_in_proof $(SIGNOFF_FULL)/pge_top $(SIGNOFF_FULL)/pge_slice build/scan-in-proof

own-checks: flow-slice-final flow-top-final
	scripts/ci_steps netsim flat-timing scan-in-proof own-floorplan-placed own-floorplan-final own-slvt-final

# CI holds the placed slice to its targets; the top's placement is held
# here, after its stages have run.
.PHONY: own-floorplan-placed own-floorplan-final own-slvt-final
own-floorplan-placed: flow-top-place
	scripts/check_floorplan.py --level pge_top --odb $(pge_top_RESULTS)/3_place.odb \
	    --lef $(SLICE_VIEWS)/pge_slice.lef --pending signoff/pending

own-floorplan-final:
	scripts/check_floorplan.py --level pge_slice --odb $(pge_slice_RESULTS)/6_final.odb --pending signoff/pending --stage final
	scripts/check_floorplan.py --level pge_top --odb $(pge_top_RESULTS)/6_final.odb \
	    --lef $(SLICE_VIEWS)/pge_slice.lef --pending signoff/pending --stage final

own-slvt-final:
	scripts/slvt_share $(pge_slice_RESULTS)/6_final.odb
	scripts/slvt_share $(pge_top_RESULTS)/6_final.odb

# =====================================================================
# Continuous integration
# =====================================================================

.PHONY: ci
ci:
	SLICE_VIEW_SOURCE=3_place scripts/ci_steps bench early check-floorplan own-check-cases

# The project's own checks on their bad inputs, each of which must fail
.PHONY: own-check-cases
own-check-cases:
	tests/cases/check_floorplan/run
	tests/cases/slvt_share/run
	tests/cases/netsim/run
	tests/cases/flat_timing/run
	tests/cases/ir_report/run
	tests/cases/scan_in_proof/run

.PHONY: help
help:
	@echo "make bench | model | early | check-floorplan | own-check-cases | ci | signoff | flow-LEVEL-STAGE"
	@echo "make views | bump-map | ir-report | timing | handoff-pictures"
