# ---------------------------------------------------------------------
# handoff.mk  Hand-off views, bump map, IR and timing reports
# ---------------------------------------------------------------------

# Included by the top-level Makefile after flow/flow.mk, whose levels,
# keys and ORFS call it uses. Every output goes under build/.

HANDOFF_CORES   ?= 2
HANDOFF_BUILD   := $(PGE_ROOT)/build
HANDOFF_VIEWS   := $(HANDOFF_BUILD)/views
HANDOFF_KEYS    := $(HANDOFF_VIEWS)/keys
HANDOFF_LEVELS  := pge_slice pge_top
HANDOFF_SCRIPTS := $(PGE_FLOW)/scripts/write_views.tcl $(PGE_FLOW)/scripts/handoff_views.tcl \
                   $(PGE_FLOW)/scripts/route_guards.tcl

# =====================================================================
# Views
# =====================================================================

# Each level's views come from its final database. The key holds the
# content of that database and its GDS, so the views are written again
# when the final stage changes them, and not for a new file date alone.
$(HANDOFF_KEYS)/pge_slice.key: $(pge_slice_KEYS)/final.done
$(HANDOFF_KEYS)/pge_top.key:   $(pge_top_KEYS)/final.done $(pge_slice_KEYS)/views.done

# The top's timing views read the slice views that the top was built on.
handoff_pge_top_inputs    = $(SLICE_VIEWS)/*
handoff_pge_top_settings  = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PGE_MACRO_LIBS) $$(PGE_SLICE_VIEWS)/pge_slice_typical.lib'

$(HANDOFF_KEYS)/%.key: pge-always
	$(call pge_key,$($*_RESULTS)/6_final.odb $($*_RESULTS)/6_final.gds $(handoff_$*_inputs) \
	    $(HANDOFF_SCRIPTS) $(call pge_level_constraints,$*) $($*_CONFIG)/config.mk,$(PGE_DONT_USE))

# $(1) level, $(2) ORFS target and settings
handoff_orfs = $(call pge_orfs,$(1),$(PGE_DONT_USE),$(2) PGE_VIEW_DIR=$(HANDOFF_VIEWS)/$(1) $(handoff_$(1)_settings))

# Liberty in one session a corner, from the constraints without their
# port drivers (flow/scripts/write_views.tcl), then the netlists and SPEF,
# then each mode's constraints as read on the extracted wires.
$(HANDOFF_KEYS)/%.done: FLOW_CORES = $(HANDOFF_CORES)
$(HANDOFF_KEYS)/%.done: $(HANDOFF_KEYS)/%.key
	rm -rf $(HANDOFF_VIEWS)/$*
	mkdir -p $(HANDOFF_VIEWS)/$*
	cp $($*_RESULTS)/6_final.gds $(HANDOFF_VIEWS)/$*/$*.gds
	for corner in slow typical fast; do \
	    $(call handoff_orfs,$*,run RUN_SCRIPT=$(PGE_FLOW)/scripts/write_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	        PGE_VIEW_CORNER=$$corner PGE_VIEW_SOURCE=6_final) || exit 1; \
	done
	$(call handoff_orfs,$*,run RUN_SCRIPT=$(PGE_FLOW)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_netlists \
	    PGE_HANDOFF_STEP=netlists)
	for mode in func shift; do \
	    $(call handoff_orfs,$*,run RUN_SCRIPT=$(PGE_FLOW)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	        PGE_HANDOFF_STEP=sdc PGE_HANDOFF_MODE=$$mode) || exit 1; \
	done
	for view in $*.gds $*.lef $*_slow.lib $*_typical.lib $*_fast.lib $*.v $*.pg.v $*_rc0.spef $*.func.sdc $*.shift.sdc; do \
	    test -s $(HANDOFF_VIEWS)/$*/$$view || { echo "views: $$view of $* was not written"; exit 1; }; \
	done
	touch $@

.PHONY: views $(addprefix views-,$(HANDOFF_LEVELS))
views: $(addprefix views-,$(HANDOFF_LEVELS))
$(addprefix views-,$(HANDOFF_LEVELS)): views-%: $(HANDOFF_KEYS)/%.done

# =====================================================================
# Bump map
# =====================================================================

# The committed map must equal the one written from the floorplan
# parameters. After a change to them, copy the new map over it.
BUMP_MAP := doc/bump_map.txt

.PHONY: bump-map
bump-map:
	@mkdir -p $(HANDOFF_BUILD)/handoff
	tclsh $(PGE_FLOW)/scripts/bump_map.tcl $(HANDOFF_BUILD)/handoff/bump_map.txt
	@diff -u $(BUMP_MAP) $(HANDOFF_BUILD)/handoff/bump_map.txt || \
	    { echo "bump-map: $(BUMP_MAP) differs from the floorplan parameters; copy build/handoff/bump_map.txt over it"; exit 1; }
	@echo "bump-map: $(BUMP_MAP) matches the floorplan parameters"

# =====================================================================
# IR drop at 1.25 times peak power
# =====================================================================

# Scaled from the full sign-off runs of 'make signoff'
IR_RUNS ?= $(SIGNOFF_FULL)

.PHONY: ir-report
ir-report:
	@mkdir -p $(HANDOFF_BUILD)/handoff
	scripts/ir_report --top $(IR_RUNS)/pge_top --slice $(IR_RUNS)/pge_slice \
	    --out $(HANDOFF_BUILD)/handoff/ir_report.txt

# =====================================================================
# Timing at both corners
# =====================================================================

HANDOFF_TIMING := $(HANDOFF_BUILD)/timing
HANDOFF_FLAT   := $(HANDOFF_TIMING)/flat-inputs

# One OpenROAD session a level, mode and corner, two at a time, on the
# views' extracted wires. A session that does not end with its figures
# fails the target. Negative slack does not, because the sign-off run and
# scripts/flat_timing judge it.
.PHONY: timing timing-levels timing-flat
timing: timing-levels timing-flat

timing-levels: views
	@mkdir -p $(HANDOFF_TIMING)
	scripts/level_timing $(HANDOFF_VIEWS) $(HANDOFF_TIMING) $(HANDOFF_CORES) \
	    $(pge_slice_RESULTS)/6_final.odb $(pge_top_RESULTS)/6_final.odb

# scripts/flat_timing reads the layout of a sign-off run's folder. The
# views stand in for it here. It also fails on negative slack, so the
# target asks only that its four sessions ended with their figures.
timing-flat: views
	for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_FLAT)/$$level/layout $(HANDOFF_FLAT)/$$level/parasitics; \
	    ln -sf $(HANDOFF_VIEWS)/$$level/$$level.v $(HANDOFF_FLAT)/$$level/layout/final.v; \
	    for corner in SS FF; do \
	        ln -sf $(HANDOFF_VIEWS)/$$level/$${level}_rc0.spef $(HANDOFF_FLAT)/$$level/parasitics/$$corner.spef; \
	    done; \
	done
	FLAT_JOBS=$(HANDOFF_CORES) scripts/flat_timing $(HANDOFF_FLAT)/pge_top $(HANDOFF_FLAT)/pge_slice \
	    $(HANDOFF_TIMING)/flat || test "$$(grep -c '^flat_timing: mode' $(HANDOFF_TIMING)/flat/summary.txt)" = 4

# =====================================================================
# Pictures
# =====================================================================

# The bump map, and the top's IR map around the keep-out and the bank
# columns from the sign-off run that the IR report reads. PICTURE_RUN
# names that run in the picture's titles.
PICTURE_RUN ?=

.PHONY: handoff-pictures
handoff-pictures:
	@mkdir -p $(HANDOFF_BUILD)/handoff
	klayout -zz -rd bump_map=$(BUMP_MAP) -rd out=doc/images/bump_map.png -r scripts/bump_picture.py
	DB=$(IR_RUNS)/pge_top/layout/final.odb RECTS=$(HANDOFF_BUILD)/handoff/pge_top_rects.txt STRAPS=0 \
	    openroad -no_splash -no_init -threads 1 -exit scripts/layout_rects.tcl
	klayout -zz -rd run=$(IR_RUNS)/pge_top -rd rects=$(HANDOFF_BUILD)/handoff/pge_top_rects.txt \
	    -rd bump_map=$(BUMP_MAP) -rd label=$(PICTURE_RUN) -rd out=doc/images/pge_top_ir.png -r scripts/ir_picture.py
