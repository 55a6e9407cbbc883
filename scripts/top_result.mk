# ============================================================================
# top_result.mk : routed top that the checks and hand-off read
# ============================================================================

# TOP_RESULT=$(BUILD)/bfrm_top_NAME selects the routed top after ECO NAME
# (make eco ECO=NAME), with its patched constraints and its own sign-off
# run. Nothing here makes an ECO's final files, so a missing one stops make
# rather than falling back on the top of the flow. The default is the top
# that the flow lays out from rtl/ and constraints/.
TOP_RESULT ?= $(BUILD)/bfrm_top
TOP_LEVEL  := $(notdir $(TOP_RESULT))

# The deep-deskew top has no ECO, and its folder is no ECO's
ifeq ($(TOP_LEVEL),bfrm_top_deep)
$(error TOP_RESULT selects bfrm_top or an ECO's top; the checks take bfrm_top_deep beside it)
endif
ifeq ($(ECO),deep)
$(error ECO=deep would build into the deep-deskew top's folder, so no change may be named deep)
endif
TOP_ECO    := $(patsubst bfrm_top_%,%,$(filter bfrm_top_%,$(TOP_LEVEL)))

# The flat view script finds the partition beside the top's folder
ifneq ($(abspath $(dir $(TOP_RESULT))),$(abspath $(BUILD)))
$(error TOP_RESULT must be a folder of $(BUILD), beside bfrm_lane_pair, not $(TOP_RESULT))
endif
ifeq ($(TOP_ECO)$(filter bfrm_top,$(TOP_LEVEL)),)
$(error TOP_RESULT must be $(BUILD)/bfrm_top or $(BUILD)/bfrm_top_NAME of an ECO, not $(TOP_RESULT))
endif

# ----------------------------------------------------------------------------
# Constraints and sign-off of the selected top
# ----------------------------------------------------------------------------

ifeq ($(TOP_LEVEL),bfrm_top)
TOP_CONSTRAINTS    ?= constraints
TOP_SIGNOFF        ?= $(BUILD)/signoff/bfrm_top
TOP_SIGNOFF_CONFIG ?= signoff/bfrm_top.toml
else
TOP_CONSTRAINTS    ?= $(BUILD)/eco/$(TOP_ECO)/src/constraints
TOP_SIGNOFF        ?= $(BUILD)/signoff/bfrm_top-$(TOP_ECO)
TOP_SIGNOFF_CONFIG ?= signoff/bfrm_top_$(TOP_ECO).toml
endif

# The flow's own report rules read constraints/, so its top is checked on
# those alone
ifeq ($(TOP_LEVEL),bfrm_top)
ifneq ($(TOP_CONSTRAINTS),constraints)
$(error the flow's top is checked on constraints/, not $(TOP_CONSTRAINTS))
endif
endif

TOP_FLOW_SDC  := $(TOP_CONSTRAINTS)/flow/bfrm_top.sdc
TOP_SDC_FILES := $(patsubst constraints/%,$(TOP_CONSTRAINTS)/%,$(bfrm_top_SDC_FILES))

# Constraint names that may match nothing in the top's netlist, which the
# timing checks otherwise fail on. A top that was routed before a change
# to its constraints lacks the cells that the change names.
TOP_UNMATCHED ?=

# An ECO's patched sources are made on demand from the frozen ones
TOP_SOURCES := $(if $(filter $(BUILD)/eco/%/src/constraints,$(TOP_CONSTRAINTS)),\
  $(patsubst %/constraints,%/applied,$(TOP_CONSTRAINTS)))

# Layout sessions on an ECO's top use the top's settings and its patched
# constraints, and log into its own folder
ifneq ($(TOP_LEVEL),bfrm_top)
$(TOP_LEVEL)_SETTINGS := $(bfrm_top_SETTINGS)
$(TOP_LEVEL)_FLOW_SDC := $(TOP_FLOW_SDC)
endif

# ----------------------------------------------------------------------------
# Deep-deskew top
# ----------------------------------------------------------------------------

# The flow lays out bfrm_top_deep from rtl/ and constraints/, whose files
# it shares with bfrm_top, and the sign-off, the own checks and the
# hand-off take it beside the selected top
DEEP_TOP            := bfrm_top_deep
DEEP_RESULT         := $(BUILD)/$(DEEP_TOP)
DEEP_SIGNOFF        := $(BUILD)/signoff/$(DEEP_TOP)
DEEP_SIGNOFF_CONFIG := signoff/$(DEEP_TOP).toml
DEEP_SRAM           := $($(DEEP_TOP)_SRAM)

.PHONY: top-result top-result-reports top-result-routed-timing top-result-inserted top-result-picture

top-result:
	@echo "top result   $(TOP_RESULT)"
	@echo "constraints  $(TOP_CONSTRAINTS)"
	@echo "sign-off     $(TOP_SIGNOFF) ($(TOP_SIGNOFF_CONFIG))"
	@echo "deep top     $(DEEP_RESULT), sign-off $(DEEP_SIGNOFF) ($(DEEP_SIGNOFF_CONFIG))"

# ----------------------------------------------------------------------------
# Reports of the routed top
# ----------------------------------------------------------------------------

top-result-routed-timing: $(foreach corner,ss tt ff,$(TOP_RESULT)/reports/routed_$(corner).rpt)
top-result-inserted:      $(TOP_RESULT)/reports/inserted.rpt
top-result-picture:       $(TOP_RESULT)/final.png
top-result-reports:       top-result-routed-timing top-result-inserted top-result-picture

# The flow's top has these rules in its own flow
ifneq ($(TOP_LEVEL),bfrm_top)

# Extracted timing and the core clock tree, one corner a session
$(TOP_RESULT)/reports/routed_%.rpt: $(TOP_RESULT)/final.odb $(TOP_RESULT)/final.spef \
    flow/bfrm_top/report_routed.tcl flow/bfrm_top/clock_report.tcl $(TOP_SOURCES)
	@mkdir -p $(@D)
	$(call run_layout,$(TOP_LEVEL),flow/bfrm_top/report_routed.tcl,$<,$@,CORNER=$*)

# Cells added after synthesis, by class and by the path they sit on
$(TOP_RESULT)/reports/inserted.rpt: $(TOP_RESULT)/final.odb flow/scripts/report_inserted.tcl \
    flow/scripts/inserted_classes.tcl
	@mkdir -p $(@D)
	$(call run_layout,$(TOP_LEVEL),flow/scripts/report_inserted.tcl,$<,$@)

# Picture of the routed top
$(TOP_RESULT)/final.png: $(TOP_RESULT)/final.def flow/bfrm_top/image.tcl
	@mkdir -p $(TOP_RESULT)/logs
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$(bfrm_top_SETTINGS) \
	  STAGE_IN=$< STAGE_OUT=$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/bfrm_top/image.tcl \
	  > $(TOP_RESULT)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(TOP_RESULT)/logs/final_image.log; exit 1; }

endif
