# ============================================================================
# top.mk : make settings and steps of a top level
# ============================================================================

# Included once for each top, with T naming it: bfrm_top, and the
# deep-deskew bfrm_top_deep, whose own settings come from its level.mk. Both
# run the scripts of this folder, so every difference between the two lies
# in the level's settings and in the variables set before this include.

LEVELS        += $(T)
ROUTED_LEVELS += $(T)

$(T)_TOP        := $(T)
$(T)_RTL        := $(sort $(wildcard rtl/*.sv))
$(T)_BLACKBOXES := bfrm_lane_pair
$(T)_RESETS     := core_rst_n hresetn
$(T)_PARAMETERS ?=
$(T)_FLOW       := flow/bfrm_top
$(T)_SETTINGS   := $(or $($(T)_SETTINGS),$($(T)_FLOW)/settings.tcl)
$(T)_FLOW_SDC   := constraints/flow/bfrm_top.sdc
$(T)_SDC_FILES  := $(sort $(wildcard constraints/*/bfrm_top*.sdc))
$(T)_SRAM       := $(or $($(T)_SRAM),fakeregfile_64x64)
$(T)_DEFINES    := $($(T)_DEFINES)
$(T)_SPARE_ISLANDS := $($(T)_FLOW)/spare_islands.tsv
$(T)_CLOCKS     := core_clk hclk

# Spare flops of the top have their clock pins tied
$(T)_SPARE_TREE_CLOCKS :=

# The partition's abstract, which the top is built on. Make builds the
# views only where they are missing; their content enters every stamp of
# the top, so a new abstract (make bfrm_lane_pair-abstract) reruns the top,
# while a run of the top never starts the partition's flow by itself.
$(T)_VIEWS      := $(BUILD)/bfrm_lane_pair/abstract
$(T)_VIEW_FILES := $($(T)_VIEWS)/bfrm_lane_pair.lef \
                   $($(T)_VIEWS)/bfrm_lane_pair_ss.lib \
                   $($(T)_VIEWS)/bfrm_lane_pair_ff.lib
$(T)_VIEW_MISSING := $(filter-out $(wildcard $($(T)_VIEW_FILES)),$($(T)_VIEW_FILES))
$(T)_SYNTH_MACRO_LIBS := $($(T)_VIEWS)/bfrm_lane_pair_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/$($(T)_SRAM).lib

# LEFs that the floorplan check reads
$(T)_CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/$($(T)_SRAM).lef \
                   $($(T)_VIEWS)/bfrm_lane_pair.lef

$(eval $(call synth_rules,$(T)))
$(BUILD)/$(T)/stamps/synth.sha: $($(T)_VIEW_MISSING)

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------

# A step reruns when its script, the loader, any script or setting of the
# top, its constraints or the partition's views change in content
# $(call top_step,SCRIPT,INPUT,OUTPUT[,MORE INPUTS])
define top_step
$(BUILD)/$(T)/$(3): $(BUILD)/$(T)/$(2) $(BUILD)/$(T)/stamps/$(basename $(3)).sha
	$$(call run_layout,$(T),$(1),$(BUILD)/$(T)/$(2),$$@)

$(BUILD)/$(T)/stamps/$(basename $(3)).sha: $($(T)_VIEW_MISSING)
$(call stamp_rule,$(BUILD)/$(T)/stamps/$(basename $(3)).sha,$(1) flow/scripts/load.tcl $(sort $(wildcard $($(T)_FLOW)/*.tcl $($(T)_SETTINGS))) $(LAYOUT_HOOKS) $($(T)_SDC_FILES) $($(T)_VIEW_FILES) $(4),$(layout_words))
endef

# Through placement, in this order:
#   floorplan     die, rows, partitions, SRAMs, keep-outs, M7 bands
#   pins          ports by edge
#   scan_swap     scan flops in place of plain ones
#   tapcell       well taps
#   pdn           rails, M5 to M7 straps, partition and SRAM connections
#   global_place  timing-driven global placement
#   scan_stitch   the top's own chains by placement
#   spares        spare islands beside the logic they serve
#   detail_place  repair, legal placement; spares held
$(eval $(call top_step,$($(T)_FLOW)/floorplan.tcl,synth.v,floorplan.odb))
$(eval $(call top_step,$($(T)_FLOW)/pins.tcl,floorplan.odb,pins.odb))
$(eval $(call top_step,flow/scripts/scan_swap.tcl,pins.odb,scan_swap.odb))
$(eval $(call top_step,flow/scripts/tapcell.tcl,scan_swap.odb,taps.odb))
$(eval $(call top_step,$($(T)_FLOW)/pdn.tcl,taps.odb,grid.odb))
$(eval $(call top_step,flow/scripts/global_place.tcl,grid.odb,global_place.odb))
$(eval $(call top_step,flow/scripts/scan_stitch.tcl,global_place.odb,scan_stitch.odb))
$(eval $(call top_step,flow/scripts/spares.tcl,scan_stitch.odb,spares.odb,$(BUILD)/$(T)/spares.tsv))
$(eval $(call spare_plan_rule,$(T)))
$(eval $(call top_step,$($(T)_FLOW)/detail_place.tcl,spares.odb,placed.odb))

# After placement, in this order:
#   cts           core tree with the SRAMs on its register tree, AHB tree,
#                 port budgets from the trees, setup and hold
#   global_route  global routes, repair on their wires
#   detail_route  detailed routes, none of the router's violations left
#   finish        filler cells; the final database
$(eval $(call top_step,$($(T)_FLOW)/cts.tcl,placed.odb,cts.odb,flow/scripts/load_corners.tcl $(CLOCK_HOOKS)))
$(eval $(call top_step,$($(T)_FLOW)/global_route.tcl,cts.odb,global_route.odb,flow/scripts/load_corners.tcl))
$(eval $(call top_step,flow/scripts/detail_route.tcl,global_route.odb,routed.odb))
$(eval $(call top_step,$($(T)_FLOW)/finish.tcl,routed.odb,final.odb))

# Reports and views of the saved steps
# $(call top_reports,LEVEL)
define top_reports
# DEF and netlist of a saved step
$(BUILD)/$(1)/%.def $(BUILD)/$(1)/%.v: $(BUILD)/$(1)/%.odb flow/scripts/export.tcl
	$$(call run_layout,$(1),flow/scripts/export.tcl,$$<,$(BUILD)/$(1)/$$*.def)

# Placed timing at SS (setup and hold) and FF (hold), one corner a session
$(BUILD)/$(1)/reports/timing_%.rpt: $(BUILD)/$(1)/placed.odb flow/scripts/report_timing.tcl
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/report_timing.tcl,$$<,$$@,CORNER=$$*)

# Constraints, macros and supplies of a saved step
$(BUILD)/$(1)/reports/check_%.rpt: $(BUILD)/$(1)/%.odb flow/scripts/check_placed.tcl
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/check_placed.tcl,$$<,$$@)

# Floorplan targets held against the placed DEF and the settings
$(BUILD)/$(1)/reports/floorplan_%.rpt: $(BUILD)/$(1)/%.def $($(1)_SETTINGS) \
    scripts/check_top_floorplan.py
	@mkdir -p $$(@D)
	python3 scripts/check_top_floorplan.py --def $$< --settings $($(1)_SETTINGS) \
	  --limits signoff/$(1).limits.toml $(addprefix --lef ,$($(1)_CHECK_LEFS)) > $$@ \
	  || { cat $$@; exit 1; }
	cat $$@

# Picture of the placed top
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def $($(1)_FLOW)/image.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$($(1)_SETTINGS) \
	  STAGE_IN=$$< STAGE_OUT=$$@ \
	  openroad -exit -no_splash -threads $(THREADS) $($(1)_FLOW)/image.tcl \
	  > $(BUILD)/$(1)/logs/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/image.log; exit 1; }

# Parasitics of the final database, one set for every corner
$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb flow/scripts/extract.tcl
	$$(call run_layout,$(1),flow/scripts/extract.tcl,$$<,$$@)

# Extracted timing and the core clock tree, one corner a session
$(BUILD)/$(1)/reports/routed_%.rpt: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
    $($(1)_FLOW)/report_routed.tcl $($(1)_FLOW)/clock_report.tcl | $($(1)_VIEWS)/bfrm_lane_pair_tt.lib
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),$($(1)_FLOW)/report_routed.tcl,$$<,$$@,CORNER=$$*)

# Cells added after synthesis, by class and by the path they sit on
$(BUILD)/$(1)/reports/inserted.rpt: $(BUILD)/$(1)/final.odb flow/scripts/report_inserted.tcl \
  flow/scripts/inserted_classes.tcl
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/scripts/report_inserted.tcl,$$<,$$@)

# GDS of the final DEF with the partition's layout and the kit's cells. The
# SRAM ships no layout and stays an empty cell. The partition's GDS enters by
# its content only, so that no run of the top remakes it.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/stamps/gds.sha \
  | $($(1)_BLOCK_GDS)
	klayout -zz -r $($(1)_FLOW)/gds.py -rd def_file=$$< -rd gds_file=$$@ \
	  -rd technology_file=$(gds_technology) \
	  -rd lef_files="$(cell_lef_files) $($(1)_MACRO_LEFS)" \
	  -rd cell_gds_files="$(cell_gds_files)" -rd macro_gds_files="$($(1)_BLOCK_GDS)" \
	  -rd allow_empty="$($(1)_EMPTY_CELLS)" > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	tail -n 2 $(BUILD)/$(1)/logs/gds.log

# Picture of the routed top
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def $($(1)_FLOW)/image.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$($(1)_SETTINGS) \
	  STAGE_IN=$$< STAGE_OUT=$$@ \
	  openroad -exit -no_splash -threads $(THREADS) $($(1)_FLOW)/image.tcl \
	  > $(BUILD)/$(1)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/final_image.log; exit 1; }

$(call stamp_rule,$(BUILD)/$(1)/stamps/gds.sha,$($(1)_FLOW)/gds.py $($(1)_BLOCK_GDS),$(cell_lef_files) $(cell_gds_files) $(gds_technology))

# Constraints and taps of the placed top at sign-off, without parasitics
$(BUILD)/$(1)/reports/early.rpt: $(BUILD)/$(1)/placed.def
	@mkdir -p $$(@D)
	signoff run signoff/$(1).toml -j $(THREADS) --out $(BUILD)/$(1)/signoff_early \
	  --early $$< > $$@ 2>&1 || { tail -n 40 $$@; exit 1; }
	tail -n 5 $$@
endef

# The partition's layout merged into the top's GDS, and the SRAM, which has
# none
$(T)_BLOCK_GDS   := $(BUILD)/bfrm_lane_pair/final.gds
$(T)_MACRO_LEFS  := $(PLATFORM_DIR)/lef/$($(T)_SRAM).lef $(abspath $($(T)_VIEWS)/bfrm_lane_pair.lef)
$(T)_EMPTY_CELLS := fakeregfile_.*

$(eval $(call top_reports,$(T)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(addprefix $(T)-,synth floorplan pins scan-swap taps pdn global-place \
  scan-stitch spares detail-place def timing image check early report cts global-route \
  detail-route finish gds routed-timing routed-check inserted final)

$(T)-synth:         $(BUILD)/$(T)/synth.v
$(T)-floorplan:     $(BUILD)/$(T)/floorplan.odb
$(T)-pins:          $(BUILD)/$(T)/pins.odb
$(T)-scan-swap:     $(BUILD)/$(T)/scan_swap.odb
$(T)-taps:          $(BUILD)/$(T)/taps.odb
$(T)-pdn:           $(BUILD)/$(T)/grid.odb
$(T)-global-place:  $(BUILD)/$(T)/global_place.odb
$(T)-scan-stitch:   $(BUILD)/$(T)/scan_stitch.odb
$(T)-spares:        $(BUILD)/$(T)/spares.odb
$(T)-detail-place:  $(BUILD)/$(T)/placed.odb
$(T)-def:           $(BUILD)/$(T)/placed.def
$(T)-timing:        $(BUILD)/$(T)/reports/timing_ss.rpt $(BUILD)/$(T)/reports/timing_ff.rpt
$(T)-image:         $(BUILD)/$(T)/placed.png
$(T)-check:         $(BUILD)/$(T)/reports/floorplan_placed.rpt
$(T)-early:         $(BUILD)/$(T)/reports/early.rpt
$(T)-report:        $(T)-timing $(T)-check $(T)-image
$(T)-cts:           $(BUILD)/$(T)/cts.odb
$(T)-global-route:  $(BUILD)/$(T)/global_route.odb
$(T)-detail-route:  $(BUILD)/$(T)/routed.odb
$(T)-finish:        $(BUILD)/$(T)/final.def $(BUILD)/$(T)/final.v $(BUILD)/$(T)/final.spef
$(T)-gds:           $(BUILD)/$(T)/final.gds $(BUILD)/$(T)/final.png
$(T)-routed-timing: $(foreach corner,ss tt ff,$(BUILD)/$(T)/reports/routed_$(corner).rpt)
$(T)-routed-check:  $(BUILD)/$(T)/reports/floorplan_final.rpt
$(T)-inserted:      $(BUILD)/$(T)/reports/inserted.rpt

# Everything that sign-off takes from the top
$(T)-final:         $(T)-finish $(T)-gds $(T)-routed-timing $(T)-routed-check $(T)-inserted
