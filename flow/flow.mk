# ---------------------------------------------------------------------
# flow.mk  Implementation stages of the slice and the top
# ---------------------------------------------------------------------

# Included by the top-level Makefile. Each stage runs ORFS into
# build/flow/LEVEL and saves its database there. A stage's key file holds
# the hashes of its inputs and settings and is rewritten only when they
# differ, so a stage is redone when the content of its inputs changes,
# never for a file date alone, and a run restarts from the stage that
# changed.
#
#   flow-LEVEL-synth      Yosys netlist                    1_2_yosys.v
#   flow-LEVEL-floorplan  floorplan, macros, pins, grid    2_floorplan.odb
#   flow-LEVEL-gplace     global placement, scan chains,   3_3_place_gp.odb
#                         constraint, macro, supply checks
#   flow-LEVEL-place      repair and detailed placement    3_place.odb
#   flow-LEVEL-cts        clock tree and timing repair     4_cts.odb
#   flow-LEVEL-grt        global routing                   5_1_grt.odb
#   flow-LEVEL-route      detailed routing                 5_3_fillcell.odb
#   flow-LEVEL-eco        timing repair, routing on        5_route.odb
#   flow-LEVEL-final      fill, final report, GDS          6_final.odb
#   flow-slice-views      slice LEF and Liberty (slow, fast) for the top
#   flow-bumps            bump map and IR feed points
#   flow-ci               the slice through global placement
#
# LEVEL is slice or top. The top's floorplan reads the slice views.

PGE_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PGE_FLOW      := $(PGE_ROOT)/flow
PGE_BUILD     := $(PGE_ROOT)/build/flow
FLOW_HOME     ?= /opt/orfs/flow
FLOW_CORES    ?= 8

# Flops are pulled into scan chains after the floorplan. SCAN=0 leaves
# them out for a run that says so in its log.
SCAN          ?= 1

PGE_SLICE_RTL ?= $(shell $(PGE_FLOW)/scripts/rtl_files.py pge_slice)
PGE_TOP_RTL   ?= $(shell $(PGE_FLOW)/scripts/rtl_files.py pge_top)

# =====================================================================
# Cells barred from mapping and repair
# =====================================================================

# The platform's list, on make's command line because the platform
# overwrites it. DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT
# only, and later stages may repair with SLVT.
PGE_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PGE_SYNTH_DONT_USE := $(PGE_DONT_USE) *_ASAP7_75t_SL

# =====================================================================
# Shared inputs
# =====================================================================

PGE_PARAMETERS  := $(PGE_FLOW)/floorplan.tcl $(PGE_FLOW)/scripts/outline.tcl \
                   $(PGE_FLOW)/scripts/pins.tcl $(PGE_FLOW)/scripts/keepout.tcl \
                   $(PGE_FLOW)/scripts/wire_rc.tcl
PGE_CONSTRAINTS  = $(wildcard $(PGE_FLOW)/constraints/*.tcl $(PGE_FLOW)/constraints/*.sdc)
# A level's own constraint files and the shared ones: an edit to the top's
# port budgets once reran the slice from its floorplan
pge_level_constraints = $(filter-out $(PGE_FLOW)/constraints/pge_%,$(PGE_CONSTRAINTS)) \
    $(wildcard $(PGE_FLOW)/constraints/$(1).*)
# The flow reads a level's flow file and what it sources; the mode files
# (func, shift) are read by sign-off, the hand-off views and flat timing
# alone, so a change to them does not rerun the flow.
pge_flow_constraints = $(filter-out %.func.sdc %.shift.sdc,$(call pge_level_constraints,$(1)))
PGE_SCAN_FILES   = $(if $(filter 1,$(SCAN)),$(PGE_FLOW)/scan/scan_swap.tcl $(PGE_FLOW)/scan/scan_stitch.tcl)
PGE_CHECKS      := $(PGE_FLOW)/scripts/post_global_place.tcl $(PGE_FLOW)/scripts/placed_checks.tcl \
                   $(PGE_FLOW)/scripts/fanout_tree.tcl

# =====================================================================
# ORFS call
# =====================================================================

# The SRAMs and register files have no layout in the platform, so the GDS
# merge leaves them as empty cells.
PGE_GDS_ALLOW_EMPTY := fake.*

# $(1) level, $(2) barred cells, $(3) ORFS targets
pge_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PGE_FLOW)/$(1)/config.mk \
    WORK_HOME=$(PGE_BUILD)/$(1) \
    PGE_ROOT=$(PGE_ROOT) \
    PGE_SLICE_RTL='$(PGE_SLICE_RTL)' \
    PGE_TOP_RTL='$(PGE_TOP_RTL)' \
    PGE_SCAN=$(SCAN) \
    NUM_CORES=$(FLOW_CORES) \
    DONT_USE_CELLS='$(2)' \
    GDS_ALLOW_EMPTY='$(PGE_GDS_ALLOW_EMPTY)' \
    $(3)

pge_results = $(PGE_BUILD)/$(1)/results/asap7/$(1)/base

# $(1) files, $(2) settings; the key changes only with their content
define pge_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|$(PGE_ROOT)/||'; echo '$(subst ','"'"',$(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: pge-always
pge-always:

# =====================================================================
# Stages of one level
# =====================================================================

# Routing settings of each level, passed to the routing stage alone
-include $(PGE_FLOW)/pge_slice/route.mk $(PGE_FLOW)/pge_top/route.mk

# $(1) level (pge_slice, pge_top), $(2) short name (slice, top),
# $(3) name of the variable holding the sources, $(4) further floorplan
# inputs to hash, $(5) further floorplan prerequisites
define pge_stages
$(1)_KEYS    := $(PGE_BUILD)/$(1)/keys
$(1)_RESULTS := $(call pge_results,$(1))
$(1)_CONFIG  := $(PGE_FLOW)/$(1)

$$($(1)_KEYS)/synth.key: pge-always
	$$(call pge_key,$$($(3)) $$($(1)_CONFIG)/config.mk $$($(1)_CONFIG)/synth.mk \
	    $$(wildcard $(PGE_FLOW)/scripts/$(2)_synth.tcl),$(PGE_SYNTH_DONT_USE))

$$($(1)_KEYS)/synth.done: $$($(1)_KEYS)/synth.key
	@test -n "$$($(3))" || { echo "flow: no sources for $(1)"; exit 1; }
	rm -f $$($(1)_RESULTS)/1_* $$($(1)_RESULTS)/clock_period.txt
	$$(call pge_orfs,$(1),$(PGE_SYNTH_DONT_USE),do-yosys-canonicalize do-yosys)
	touch $$@

# The constraints are read from here on, so a change to them reruns the
# floorplan and not synthesis.
$$($(1)_KEYS)/floorplan.key: $$($(1)_KEYS)/synth.done $(5) pge-always
	$$(call pge_key,$$($(1)_RESULTS)/1_2_yosys.v $(4) $$(call pge_flow_constraints,$(1)) $(PGE_PARAMETERS) \
	    $$(PGE_SCAN_FILES) $$($(1)_CONFIG)/config.mk $$($(1)_CONFIG)/floorplan.mk \
	    $$(wildcard $(PGE_FLOW)/scripts/$(2)_*.tcl),$(PGE_DONT_USE) scan=$(SCAN))

$$($(1)_KEYS)/floorplan.done: $$($(1)_KEYS)/floorplan.key
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[2-6]_*
	cp $(PGE_FLOW)/constraints/$(1).flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call pge_orfs,$(1),$(PGE_DONT_USE),do-1_synth do-floorplan)
	touch $$@

$$($(1)_KEYS)/gplace.key: $$($(1)_KEYS)/floorplan.done pge-always
	$$(call pge_key,$$($(1)_KEYS)/floorplan.key $$($(1)_CONFIG)/place.mk $(PGE_CHECKS) $$(PGE_SCAN_FILES),$(PGE_DONT_USE) scan=$(SCAN))

$$($(1)_KEYS)/gplace.done: $$($(1)_KEYS)/gplace.key
	rm -f $$($(1)_RESULTS)/[3-6]_*
	$$(call pge_orfs,$(1),$(PGE_DONT_USE),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	touch $$@

$$($(1)_KEYS)/place.key: $$($(1)_KEYS)/gplace.done pge-always
	$$(call pge_key,$$($(1)_KEYS)/gplace.key,$(PGE_DONT_USE))

$$($(1)_KEYS)/place.done: $$($(1)_KEYS)/place.key
	rm -f $$($(1)_RESULTS)/3_4_* $$($(1)_RESULTS)/3_5_* $$($(1)_RESULTS)/3_place.* $$($(1)_RESULTS)/[4-6]_*
	$$(call pge_orfs,$(1),$(PGE_DONT_USE),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $$@

$$($(1)_KEYS)/cts.key: $$($(1)_KEYS)/place.done pge-always
	$$(call pge_key,$$($(1)_KEYS)/place.key $$($(1)_CONFIG)/cts.mk $(PGE_FLOW)/scripts/pre_cts.tcl $(PGE_FLOW)/scripts/post_cts.tcl \
	    $(PGE_FLOW)/scripts/clock_sinks.tcl $(PGE_FLOW)/scripts/hold_cells.tcl $$(wildcard $(PGE_FLOW)/scripts/*_cts_$(2).tcl),$(PGE_DONT_USE))

$$($(1)_KEYS)/cts.done: $$($(1)_KEYS)/cts.key
	rm -f $$($(1)_RESULTS)/[4-6]_*
	$$(call pge_orfs,$(1),$(PGE_DONT_USE),do-cts)
	touch $$@

$$($(1)_KEYS)/grt.key: $$($(1)_KEYS)/cts.done pge-always
	$$(call pge_key,$$($(1)_KEYS)/cts.key $$(wildcard $(PGE_FLOW)/scripts/*route_$(2).tcl) \
	    $(PGE_FLOW)/scripts/global_route_common.tcl $(PGE_FLOW)/scripts/hold_cells.tcl \
	    $(PGE_FLOW)/scripts/route_guards.tcl,$(PGE_DONT_USE) $$(subst $(PGE_ROOT)/,,$$($(1)_GRT_SETTINGS)))

$$($(1)_KEYS)/grt.done: $$($(1)_KEYS)/grt.key
	rm -f $$($(1)_RESULTS)/[5-6]_* $$($(1)_RESULTS)/route.guide
	$$(call pge_orfs,$(1),$(PGE_DONT_USE),do-5_1_grt $$($(1)_GRT_SETTINGS))
	touch $$@

$$($(1)_KEYS)/route.key: $$($(1)_KEYS)/grt.done pge-always
	$$(call pge_key,$$($(1)_KEYS)/grt.key $$(wildcard $(PGE_FLOW)/scripts/pre_drt_$(2).tcl) $(PGE_FLOW)/scripts/keepout.tcl,$(PGE_DONT_USE) $$(subst $(PGE_ROOT)/,,$$($(1)_DRT_SETTINGS)))

$$($(1)_KEYS)/route.done: $$($(1)_KEYS)/route.key
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	$$(call pge_orfs,$(1),$(PGE_DONT_USE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $$($(1)_DRT_SETTINGS))
	touch $$@

# Timing repair and further routing on the routed database, which rewrites
# 5_route.odb from 5_3_fillcell.odb
$$($(1)_KEYS)/eco.key: $$($(1)_KEYS)/route.done pge-always
	$$(call pge_key,$$($(1)_KEYS)/route.key $(PGE_FLOW)/scripts/eco.tcl $$($(1)_ECO_INPUTS),$(PGE_DONT_USE) $$($(1)_ECO_SETTINGS))

# Each session of the stage runs the pass that 5_4_eco_next.txt names,
# from the database and with the route report that it names; the first
# is pass 1 from the routed database. A pass that runs in a session of
# its own (PGE_ECO_PASS_SESSIONS=1) is named there by the session before
# it, which then ends, and the last session removes the file. A stage
# that was stopped with its key unchanged (the copy 5_4_eco.key) goes on
# from the pass that it was in.
$$($(1)_KEYS)/eco.done: $$($(1)_KEYS)/eco.key
	if test -f $$($(1)_RESULTS)/5_4_eco_next.txt && cmp -s $$< $$($(1)_RESULTS)/5_4_eco.key; then \
	    echo "flow: the eco stage goes on from the pass in $$($(1)_RESULTS)/5_4_eco_next.txt"; \
	else \
	    rm -f $$($(1)_RESULTS)/5_4_* $$($(1)_RESULTS)/6_* && cp $$< $$($(1)_RESULTS)/5_4_eco.key && \
	    echo "1 5_3_fillcell.odb $(PGE_BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt" > $$($(1)_RESULTS)/5_4_eco_next.txt; \
	fi
	last=0; \
	while test -f $$($(1)_RESULTS)/5_4_eco_next.txt; do \
	    read pass input drc < $$($(1)_RESULTS)/5_4_eco_next.txt || exit 1; \
	    test "$$$$pass" -gt "$$$$last" || { echo "flow: the eco stage's pass $$$$pass ended without naming the next"; exit 1; }; \
	    last=$$$$pass; \
	    $$(call pge_orfs,$(1),$(PGE_DONT_USE),run RUN_SCRIPT=$(PGE_FLOW)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_p$$$$pass \
	        $$($(1)_ECO_SETTINGS) PGE_ECO_INPUT=$$$$input PGE_ECO_FIRST=$$$$pass PGE_ECO_STAGE_DRC=$$$$drc) || exit 1; \
	done
	rm -f $$($(1)_RESULTS)/5_4_eco_p*_input.odb
	test -f $$($(1)_RESULTS)/5_route.odb
	touch $$@

$$($(1)_KEYS)/final.key: $$($(1)_KEYS)/eco.done $$($(1)_FINAL_NEEDS) pge-always
	$$(call pge_key,$$($(1)_KEYS)/eco.key $$($(1)_FINAL_INPUTS) $$(wildcard $$($(1)_CONFIG)/final.mk $(PGE_FLOW)/scripts/final_rc.tcl),$(PGE_DONT_USE) empty=$(PGE_GDS_ALLOW_EMPTY))

$$($(1)_KEYS)/final.done: $$($(1)_KEYS)/final.key
	rm -f $$($(1)_RESULTS)/6_*
	$$(call pge_orfs,$(1),$(PGE_DONT_USE),do-finish do-gds)
	touch $$@

.PHONY: $(foreach stage,synth floorplan gplace place cts grt route eco final,flow-$(2)-$(stage))
flow-$(2)-synth:     $$($(1)_KEYS)/synth.done
flow-$(2)-floorplan: $$($(1)_KEYS)/floorplan.done
flow-$(2)-gplace:    $$($(1)_KEYS)/gplace.done
flow-$(2)-place:     $$($(1)_KEYS)/place.done
flow-$(2)-cts:       $$($(1)_KEYS)/cts.done
flow-$(2)-grt:       $$($(1)_KEYS)/grt.done
flow-$(2)-route:     $$($(1)_KEYS)/route.done
flow-$(2)-eco:       $$($(1)_KEYS)/eco.done
flow-$(2)-final:     $$($(1)_KEYS)/final.done
endef

# =====================================================================
# Slice
# =====================================================================

SLICE_VIEWS := $(PGE_BUILD)/pge_slice/views

$(eval $(call pge_stages,pge_slice,slice,PGE_SLICE_RTL,,))

# The views come from the final database with its extracted parasitics,
# in one session a corner, from the constraints without their port
# drivers. CI, which stops the slice at placement, takes them from the
# placed database (SLICE_VIEW_SOURCE=3_place) for the top's early check,
# and SLICE_VIEW_SOURCE=4_cts lets the top start before the slice is
# routed.
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEW_STAGE  := $(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),final,$(if $(filter 4_cts,$(SLICE_VIEW_SOURCE)),cts,place))

$(pge_slice_KEYS)/views.key: $(pge_slice_KEYS)/$(SLICE_VIEW_STAGE).done pge-always
	$(call pge_key,$(pge_slice_KEYS)/$(SLICE_VIEW_STAGE).key $(PGE_FLOW)/scripts/write_views.tcl \
	    $(PGE_FLOW)/scripts/route_guards.tcl,$(SLICE_VIEW_SOURCE))

$(pge_slice_KEYS)/views.done: $(pge_slice_KEYS)/views.key
	rm -rf $(SLICE_VIEWS)
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	    $(call pge_orfs,pge_slice,$(PGE_DONT_USE),run \
	        RUN_SCRIPT=$(PGE_FLOW)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        PGE_VIEW_CORNER=$$corner PGE_VIEW_DIR=$(SLICE_VIEWS) PGE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE)) || exit 1; \
	done
	touch $@

.PHONY: flow-slice-views
flow-slice-views: $(pge_slice_KEYS)/views.done

# =====================================================================
# Top
# =====================================================================

# The top's eco passes also count its port budgets from flat timing's
# mean clock arrival, in a script that the slice's stages do not read.
pge_top_ECO_INPUTS   = $(PGE_FLOW)/scripts/eco_flat_shift.tcl

# The top's synthesis keeps the slice a black box and needs no views. Its
# GDS merge takes the slice's final layout.
pge_top_FINAL_NEEDS  = $(pge_slice_KEYS)/final.done $(pge_top_KEYS)/touchup.done
pge_top_FINAL_INPUTS = $(pge_slice_KEYS)/final.key $(pge_top_KEYS)/touchup.key

$(eval $(call pge_stages,pge_top,top,PGE_TOP_RTL,$(SLICE_VIEWS)/* $(PGE_FLOW)/scripts/bumps.tcl,$(pge_slice_KEYS)/views.done))

# Touch-up: one more pass of flow/scripts/eco.tcl on the eco stage's
# routed database (pge_top_TOUCHUP_SETTINGS in route.mk), as a stage of
# its own, so that a change to it reruns this pass alone. The eco stage's
# database is kept as 5_4_eco_out.odb, which the eco stage's recipe
# removes when it runs again.
$(pge_top_KEYS)/touchup.key: $(pge_top_KEYS)/eco.done pge-always
	$(call pge_key,$(pge_top_KEYS)/eco.key $(PGE_FLOW)/scripts/eco.tcl $(pge_top_ECO_INPUTS) $(PGE_FLOW)/scripts/hold_cells.tcl,$(PGE_DONT_USE) $(pge_top_TOUCHUP_SETTINGS))

$(pge_top_KEYS)/touchup.done: $(pge_top_KEYS)/touchup.key
	test -f $(pge_top_RESULTS)/5_4_eco_out.odb || cp $(pge_top_RESULTS)/5_route.odb $(pge_top_RESULTS)/5_4_eco_out.odb
	rm -f $(pge_top_RESULTS)/5_4_eco_p$(pge_top_TOUCHUP_PASS)_*
	$(call pge_orfs,pge_top,$(PGE_DONT_USE),run RUN_SCRIPT=$(PGE_FLOW)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_touchup \
	    PGE_ECO_INPUT=5_4_eco_out.odb $(pge_top_TOUCHUP_SETTINGS))
	touch $@

.PHONY: flow-top-touchup
flow-top-touchup: $(pge_top_KEYS)/touchup.done

# =====================================================================
# Bump map
# =====================================================================

# bumps.csv (one row a bump) and bump_points.csv (feed points on the M9
# straps under each pad, for the IR run)
$(PGE_BUILD)/pge_top/bumps/bumps.csv: $(PGE_FLOW)/floorplan.tcl $(PGE_FLOW)/scripts/bumps.tcl
	tclsh $(PGE_FLOW)/scripts/bumps.tcl $(dir $@)

.PHONY: flow-bumps
flow-bumps: $(PGE_BUILD)/pge_top/bumps/bumps.csv

# =====================================================================
# Continuous integration
# =====================================================================

# The slice through global placement. The hook after global placement
# stops the run on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
.PHONY: flow-ci
flow-ci: flow-slice-gplace
