# ============================================================================
# tools.mk : synthesis, layout and equivalence tool calls
# ============================================================================

SYNTH        := gatesyn
LAYOUT       := laypnr
EQUIVALENCE  := eqcheck

SYNTH_VERSION        := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
LAYOUT_VERSION       := $(shell $(LAYOUT) --version 2>/dev/null | head -n 1)
EQUIVALENCE_VERSION  := $(shell $(EQUIVALENCE) --version 2>/dev/null | head -n 1)

# Vt flavours given to synthesis; the first sets the units
SYNTH_VT     ?= LVT RVT SLVT

# Folder of the sign-off SDC procedures that the constraints source
SDC_HELPER_DIR := /opt/signoff

EQUIVALENCE_BUDGET_S ?= 1800

# ----------------------------------------------------------------------------
# Layout step
# ----------------------------------------------------------------------------

# Procedures of the layout scripts that use the router's own commands
LAYOUT_HOOKS := tools/layout_hooks.tcl
CLOCK_HOOKS  := tools/clock_hooks.tcl

# A session that runs beside others names its own thread count
# $(call run_layout,LEVEL,SCRIPT,INPUT,OUTPUT[,EXTRA ENVIRONMENT[,THREADS]])
run_layout = mkdir -p $(BUILD)/$(1)/logs && \
  env LEVEL_SETTINGS=$($(1)_SETTINGS) BUILD_DIR=$(BUILD)/$(1) \
  FLOW_SDC=$($(1)_FLOW_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CLOCK_HOOKS=$(CLOCK_HOOKS) STAGE_IN=$(3) STAGE_OUT=$(4) $(5) \
  $(LAYOUT) -exit -no_splash -threads $(or $(6),$(THREADS)) $(2) \
  > $(call layout_log,$(1),$(4)) 2>&1 \
  || { tail -n 40 $(call layout_log,$(1),$(4)); exit 1; }

# A database's log takes the step's name, any other output its file name
layout_log = $(BUILD)/$(1)/logs/$(if $(filter .odb,$(suffix $(2))),$(basename $(notdir $(2))),$(notdir $(2))).log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_rules,LEVEL)
define synth_rules
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/synth/stages
	env THREADS=$(THREADS) SYNTH_TOP=$($(1)_TOP) SYNTH_RTL="$($(1)_RTL)" \
	  SYNTH_SDC=$($(1)_FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_PARAMETERS="$($(1)_PARAMETERS)" SYNTH_DEFINES="$($(1)_DEFINES)" SYNTH_RESETS="$($(1)_RESETS)" \
	  SYNTH_MACRO_LIBS="$($(1)_SYNTH_MACRO_LIBS)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	  $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/$(1)/logs/synth.log
	cp $(BUILD)/$(1)/synth/netlist.v $$@

$(call stamp_rule,$(BUILD)/$(1)/stamps/synth.sha,tools/synth.tcl $($(1)_RTL) $($(1)_SDC_FILES) $($(1)_SYNTH_MACRO_LIBS),$(SYNTH_VERSION) $(THREADS) $(SYNTH_VT) $($(1)_TOP) $($(1)_PARAMETERS) $($(1)_DEFINES) $($(1)_RESETS) $($(1)_BLACKBOXES))
endef

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses symbolic links in its paths and inputs in its own
# folder, so it runs in the real build folder with the inputs one below.
# Scan outputs leave both sides, and scan_en is held low.
# $(call equivalence_rules,LEVEL,NETLIST,CLOCKS)
define equivalence_rules
$(BUILD)/$(1)/equiv/pass: $(2) $(BUILD)/$(1)/stamps/equivalence.sha
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	$(SYNTH) ref --top $($(1)_TOP) --remove-port scan_out \
	  $(addprefix -G ,$($(1)_PARAMETERS)) $(addprefix -D ,$($(1)_DEFINES)) $(addprefix --lib ,$(call liberty_files,ss)) \
	  -o $(BUILD)/$(1)/equiv/in/reference.v $($(1)_RTL) \
	  > $(BUILD)/$(1)/equiv/reference.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/equiv/reference.log; exit 1; }
	touch $(BUILD)/$(1)/equiv/in/reference.v.boxes
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	python3 tools/strip_ports.py --top $($(1)_TOP) --port scan_out \
	  $(2) $(BUILD)/$(1)/equiv/in/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $($(1)_TOP)" \
	  "verilog_design2_top: $($(1)_TOP)" \
	  "liberty_files: [$$(call liberty_list,ss)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(3))]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $(BUILD)/$(1)/equiv/job.yaml
	cd $$$$(readlink -f $(BUILD)/$(1)/equiv) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -n 5 run.log; echo "equivalence exit $$$$status"; test $$$$status -eq 0
	touch $$@

$(call stamp_rule,$(BUILD)/$(1)/stamps/equivalence.sha,tools/strip_ports.py $($(1)_RTL),$(SYNTH_VERSION) $(EQUIVALENCE_VERSION) $(THREADS) $(SYNTH_VT) $(3) $($(1)_PARAMETERS) $(EQUIVALENCE_BUDGET_S))
endef

comma := ,
empty :=
space := $(empty) $(empty)

# Liberty of every Vt at one corner, as words and as a list for the checker
liberty_list = $(subst $(space),$(comma) ,$(call liberty_files,$(1)))
liberty_files = $(strip $(foreach vt,$(SYNTH_VT),\
  $(foreach group,SEQ_$(vt)_$(call corner_tag,$(1))_nldm_220123.lib \
    AO_$(vt)_$(call corner_tag,$(1))_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(call corner_tag,$(1))_nldm_220122.lib.gz \
    OA_$(vt)_$(call corner_tag,$(1))_nldm_211120.lib.gz \
    SIMPLE_$(vt)_$(call corner_tag,$(1))_nldm_211120.lib.gz,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))))
corner_tag = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))
