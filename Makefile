# ============================================================================
# Makefile : synthesis, layout and hand-off views of each level
# ============================================================================

THREADS       ?= 6
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
BUILD         := build
DESIGN_HOME   := $(CURDIR)

export PLATFORM_DIR DESIGN_HOME

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth place final report abstract ci FORCE
FORCE:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each step depends on a stamp that holds a hash of its input files and
# settings. The stamp is rewritten only when that hash changes, so a fresh
# checkout, whose files all carry new dates, rebuilds nothing by itself.
# $(call stamp_rule,STAMP,FILES,WORDS)
define stamp_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	  else mv -f $$@.new $$@; echo "changed inputs: $$(notdir $$(basename $$@))"; fi
endef

include tools/tools.mk
include scripts/netlist/netlist.mk
include scripts/regress/regress.mk
include scripts/regress/port_rules.mk

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------

# Inputs of every layout step of a level: its script, the common loader,
# the level's settings and hooks, and its constraints
layout_inputs = flow/scripts/$(2).tcl flow/scripts/load.tcl \
  $(wildcard flow/$(1)/*.tcl) $($(1)_SDC_FILES)
layout_words  = $(LAYOUT_VERSION) $(THREADS) $(PLATFORM_DIR)

# $(call layout_step,LEVEL,SCRIPT,INPUT,OUTPUT[,MORE INPUTS])
define layout_step
$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(3) $(BUILD)/$(1)/stamps/$(basename $(4)).sha
	$$(call run_layout,$(1),flow/scripts/$(2).tcl,$(BUILD)/$(1)/$(3),$$@)

$(call stamp_rule,$(BUILD)/$(1)/stamps/$(basename $(4)).sha,$(call layout_inputs,$(1),$(2)) $(5),$(layout_words))
endef

# Stamp of a script that reports on or exports a saved step
# $(call script_stamp,LEVEL,SCRIPT)
script_stamp = $(call stamp_rule,$(BUILD)/$(1)/stamps/$(2).sha,$(call layout_inputs,$(1),$(2)),$(layout_words))

# Spare plan of a level: its islands, with the cells that its synthesized
# netlist is mostly made of, and the clocks whose spare flops hang on the
# tree ($(LEVEL)_SPARE_TREE_CLOCKS); the others have their clock pins tied
# $(call spare_plan_rule,LEVEL)
define spare_plan_rule
$(BUILD)/$(1)/spares.tsv: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/stamps/spare_plan.sha
	python3 scripts/spares/plan_spares.py --netlist $$< --islands $(or $($(1)_SPARE_ISLANDS),flow/$(1)/spare_islands.tsv) \
	  --bound $(SPARE_BOUND_UM) --clocked-by-tree "$($(1)_SPARE_TREE_CLOCKS)" --out $$@

$(call stamp_rule,$(BUILD)/$(1)/stamps/spare_plan.sha,$(or $($(1)_SPARE_ISLANDS),flow/$(1)/spare_islands.tsv) scripts/spares/plan_spares.py,$(SPARE_BOUND_UM) $($(1)_SPARE_TREE_CLOCKS))
$(BUILD)/$(1)/stamps/spares.sha: $(BUILD)/$(1)/spares.tsv
endef

# Distance from an island to the logic it serves (specification, section 15.3)
SPARE_BOUND_UM := 20.0

# Through placement, in this order:
#   floorplan    die, rows, tracks, pins and regions
#   scan_swap    scan flops in place of plain ones
#   tapcell      well taps
#   pdn          rails and straps
#   global_place placement inside the regions, then free
#   scan_stitch  chains by placement, one clock each
#   spares       spare islands beside the logic they serve
#   detail_place port buffers, repair, legal placement; spares held
# $(call placement_rules,LEVEL)
define placement_rules
$(call layout_step,$(1),floorplan,synth.v,floorplan.odb,$($(1)_FLOORPLAN_FILES))
$(call layout_step,$(1),scan_swap,floorplan.odb,scan_swap.odb)
$(call layout_step,$(1),tapcell,scan_swap.odb,taps.odb)
$(call layout_step,$(1),pdn,taps.odb,grid.odb)
$(call layout_step,$(1),global_place,grid.odb,global_place.odb)
$(call layout_step,$(1),scan_stitch,global_place.odb,scan_stitch.odb)
$(call layout_step,$(1),spares,scan_stitch.odb,spares.odb,$(BUILD)/$(1)/spares.tsv $(LAYOUT_HOOKS))
$(call spare_plan_rule,$(1))
$(call layout_step,$(1),detail_place,spares.odb,placed.odb)

# DEF and netlist of a saved step
$(BUILD)/$(1)/%.def $(BUILD)/$(1)/%.v: $(BUILD)/$(1)/%.odb $(BUILD)/$(1)/stamps/export.sha
	$$(call run_layout,$(1),flow/scripts/export.tcl,$$<,$(BUILD)/$(1)/$$*.def)

# Timing at SS (setup and hold) and FF (hold), one corner a session
$(BUILD)/$(1)/reports/timing_%.rpt: $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/stamps/report_timing.sha
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/report_timing.tcl,$$<,$$@,CORNER=$$*)

# Checks of the placement for CI: constraints, macros and supplies
$(BUILD)/$(1)/reports/check_%.rpt: $(BUILD)/$(1)/%.odb $(BUILD)/$(1)/stamps/check_placed.sha
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/check_placed.tcl,$$<,$$@)

# Picture of the placed level
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/stamps/image.sha
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$($(1)_SETTINGS) \
	  STAGE_IN=$$< STAGE_OUT=$$@ openroad -exit -no_splash -threads $(THREADS) \
	  flow/scripts/image.tcl > $(BUILD)/$(1)/logs/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/image.log; exit 1; }

# Floorplan and scan targets held against the settings
$(BUILD)/$(1)/reports/floorplan_%.rpt: $(BUILD)/$(1)/%.def $(BUILD)/$(1)/synth.v \
    $(BUILD)/$(1)/stamps/check_floorplan.sha
	@mkdir -p $$(@D)
	python3 scripts/check_floorplan.py --def $$< --settings $($(1)_SETTINGS) \
	  --netlist $(BUILD)/$(1)/synth.v --platform $(PLATFORM_DIR) > $$@ \
	  || { cat $$@; exit 1; }
	cat $$@

$(call script_stamp,$(1),export)
$(call script_stamp,$(1),report_timing)
$(call script_stamp,$(1),check_placed)
$(call script_stamp,$(1),image)
$(call stamp_rule,$(BUILD)/$(1)/stamps/check_floorplan.sha,scripts/check_floorplan.py $($(1)_SETTINGS),$(PLATFORM_DIR))
endef

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------

# Cell layouts of the Vt flavours that synthesis mixes
cell_gds_files = $(foreach vt,$(patsubst %VT,%,$(SYNTH_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cell_lef_files = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(patsubst %VT,%,$(SYNTH_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
gds_technology = $(PLATFORM_DIR)/KLayout/asap7.lyt

# After placement, in this order:
#   cts           clock trees, port budgets from the trees, setup and hold
#   global_route  global routes, repair on their wires
#   detail_route  detailed routes, none of the router's violations left
#   finish        filler cells; the final database
# then the final DEF, netlist, parasitics, GDS and reports.
# $(call routing_rules,LEVEL)
define routing_rules
$(call layout_step,$(1),cts,placed.odb,cts.odb,flow/scripts/load_corners.tcl)
$(call layout_step,$(1),global_route,cts.odb,global_route.odb,flow/scripts/load_corners.tcl)
$(call layout_step,$(1),detail_route,global_route.odb,routed.odb)
$(call layout_step,$(1),finish,routed.odb,final.odb)

# Parasitics of the final database, one set for every corner
$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/stamps/extract.sha
	$$(call run_layout,$(1),flow/scripts/extract.tcl,$$<,$$@)

# Extracted timing and clock trees, one corner a session
$(BUILD)/$(1)/reports/routed_%.rpt: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
    $(BUILD)/$(1)/stamps/report_routed.sha
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/report_routed.tcl,$$<,$$@,CORNER=$$*)

# GDS of the final DEF with the kit's cell layouts, by the platform's map
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/stamps/gds.sha
	klayout -zz -r flow/scripts/gds.py -rd def_file=$$< -rd gds_file=$$@ \
	  -rd technology_file=$(gds_technology) -rd lef_files="$(cell_lef_files)" \
	  -rd cell_gds_files="$(cell_gds_files)" > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	tail -n 2 $(BUILD)/$(1)/logs/gds.log

# Picture of the routed level
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/stamps/image.sha
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$($(1)_SETTINGS) \
	  STAGE_IN=$$< STAGE_OUT=$$@ openroad -exit -no_splash -threads $(THREADS) \
	  flow/scripts/image.tcl > $(BUILD)/$(1)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/final_image.log; exit 1; }

$(call script_stamp,$(1),extract)
$(call script_stamp,$(1),report_routed)
$(call stamp_rule,$(BUILD)/$(1)/stamps/gds.sha,flow/scripts/gds.py,$(cell_lef_files) $(cell_gds_files) $(gds_technology))
endef

# Abstract of a partition from its final database: LEF, and Liberty of one
# corner per session from constraints without driving cells
# $(call abstract_rules,LEVEL)
define abstract_rules
$(BUILD)/$(1)/abstract/$($(1)_TOP)_%.lib: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
    $(BUILD)/$(1)/stamps/abstract.sha
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/abstract.tcl,$$<,$$@,CORNER=$$* FLOW_SDC=$($(1)_VIEW_SDC))

$(BUILD)/$(1)/abstract/$($(1)_TOP).lef: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/stamps/abstract.sha
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/abstract.tcl,$$<,$$@)

$(call script_stamp,$(1),abstract)
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include flow/bfrm_lane_pair/level.mk
T := bfrm_top
include flow/bfrm_top/top.mk
include flow/bfrm_top_deep/level.mk

synth:    $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
place:    $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)
final:    $(foreach level,$(ROUTED_LEVELS),$(level)-final)
report:   $(foreach level,$(LEVELS),$(level)-report)
abstract: $(foreach level,$(PARTITIONS),$(level)-abstract)
ci:       $(foreach level,$(CI_LEVELS),$(level)-ci)

# Tests and sign-off checks that CI runs, on the routed top that
# TOP_RESULT selects
include scripts/top_result.mk
include scripts/releases/releases.mk
include checks.mk
include scripts/timing/timing.mk
include scripts/handoff/handoff.mk
include scripts/handoff/lef_release.mk
include eco/eco.mk
include scripts/unit/b1_unit.mk
include scripts/unit/lof_unit.mk
include scripts/unit/lof_timer_unit.mk
include scripts/unit/depth_check.mk
include scripts/spares/spares.mk
include scripts/analysis/clock_trial.mk
