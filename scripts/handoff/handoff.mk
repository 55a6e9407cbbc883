# ============================================================================
# handoff.mk : hand-off views of both tops and their checks
# ============================================================================

HANDOFF                   := $(BUILD)/handoff
HANDOFF_VIEWS             := $(TOP_RESULT)/views
HANDOFF_CHECKS            := $(BUILD)/checks_handoff
HANDOFF_CORNERS           := ss tt ff
HANDOFF_THREADS           ?= 1

# One thread per timing session, so this bounds the sessions side by side
HANDOFF_SESSIONS          ?= 4

# A port passes if its view and flat figures differ by at most 5 ps or 2% of
# the flat figure, the larger. The 2% covers the view's delay tables, whose
# load axis has few points: at 10 fF the early falling delay of scan_out[16]
# lies between points at 5.76 and 46.08 fF and is read 1.5% short at SS.
HANDOFF_TOLERANCE         ?= 5.0
HANDOFF_TOLERANCE_PERCENT ?= 2.0

# The view constraints are named apart from constraints/*/bfrm_top*.sdc,
# which every layout stamp of the top hashes, so that a change to them
# reruns the views and never the layout
VIEW_SDC := $(TOP_CONSTRAINTS)/views/view_bfrm_top.sdc

.PHONY: handoff check-handoff check-handoff-faults gray-report gray-report-faults \
  compare-lef-deep compare-lef-deep-faults

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# Abstract with every routing layer blocked, then the M7 bands opened
$(HANDOFF_VIEWS)/bfrm_top.lef: $(TOP_RESULT)/final.odb $(TOP_RESULT)/stamps/views.sha
	@mkdir -p $(@D)/raw
	$(call run_layout,$(TOP_LEVEL),flow/scripts/abstract.tcl,$<,$(@D)/raw/bfrm_top.lef,,$(HANDOFF_THREADS))
	python3 scripts/handoff/lef_bands.py --settings $(bfrm_top_SETTINGS) $(@D)/raw/bfrm_top.lef $@

# Liberty of one corner a session, from both levels' netlists and parasitics
$(HANDOFF_VIEWS)/bfrm_top_%.lib: $(TOP_RESULT)/final.v $(TOP_RESULT)/final.spef \
    $(BUILD)/bfrm_lane_pair/final.v $(BUILD)/bfrm_lane_pair/final.spef $(TOP_RESULT)/stamps/views.sha
	@mkdir -p $(@D)/raw
	$(call run_layout,$(TOP_LEVEL),flow/scripts/flat_view.tcl,$(TOP_RESULT)/final.v,$(@D)/raw/bfrm_top_$*.lib,CORNER=$* FLOW_SDC=$(VIEW_SDC),$(HANDOFF_THREADS))
	python3 scripts/handoff/lib_note.py $(@D)/raw/bfrm_top_$*.lib $@

$(TOP_RESULT)/stamps/views.sha: $(TOP_SOURCES)
$(eval $(call stamp_rule,$(TOP_RESULT)/stamps/views.sha,flow/scripts/abstract.tcl \
  flow/scripts/flat_view.tcl flow/scripts/load.tcl $(bfrm_top_SETTINGS) $(VIEW_SDC) \
  $(TOP_SDC_FILES) constraints/common/bfrm_lane_pair_crossings.sdc \
  scripts/handoff/lef_bands.py scripts/handoff/lib_note.py,$(layout_words)))

# ----------------------------------------------------------------------------
# Views of the deep-deskew top
# ----------------------------------------------------------------------------

# The same scripts and view constraints, with the level's settings and SRAM
DEEP_VIEWS    := $(DEEP_RESULT)/views
DEEP_VIEW_SDC := constraints/views/view_bfrm_top.sdc

$(DEEP_VIEWS)/$(DEEP_TOP).lef: $(DEEP_RESULT)/final.odb $(DEEP_RESULT)/stamps/views.sha
	@mkdir -p $(@D)/raw
	$(call run_layout,$(DEEP_TOP),flow/scripts/abstract.tcl,$<,$(@D)/raw/$(DEEP_TOP).lef,,$(HANDOFF_THREADS))
	python3 scripts/handoff/lef_bands.py --settings $($(DEEP_TOP)_SETTINGS) $(@D)/raw/$(DEEP_TOP).lef $@

$(DEEP_VIEWS)/$(DEEP_TOP)_%.lib: $(DEEP_RESULT)/final.v $(DEEP_RESULT)/final.spef \
    $(BUILD)/bfrm_lane_pair/final.v $(BUILD)/bfrm_lane_pair/final.spef $(DEEP_RESULT)/stamps/views.sha
	@mkdir -p $(@D)/raw
	$(call run_layout,$(DEEP_TOP),flow/scripts/flat_view.tcl,$(DEEP_RESULT)/final.v,$(@D)/raw/$(DEEP_TOP)_$*.lib,CORNER=$* FLOW_SDC=$(DEEP_VIEW_SDC),$(HANDOFF_THREADS))
	python3 scripts/handoff/lib_note.py --sram $(DEEP_SRAM) $(@D)/raw/$(DEEP_TOP)_$*.lib $@

$(eval $(call stamp_rule,$(DEEP_RESULT)/stamps/views.sha,flow/scripts/abstract.tcl \
  flow/scripts/flat_view.tcl flow/scripts/load.tcl $(bfrm_top_SETTINGS) $($(DEEP_TOP)_SETTINGS) \
  $(DEEP_VIEW_SDC) $($(DEEP_TOP)_SDC_FILES) constraints/common/bfrm_lane_pair_crossings.sdc \
  scripts/handoff/lef_bands.py scripts/handoff/lib_note.py,$(layout_words)))

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

HANDOFF_INPUTS := \
  $(foreach file,odb def v spef gds,$(BUILD)/bfrm_lane_pair/final.$(file) $(TOP_RESULT)/final.$(file)) \
  $(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair_$(corner).lib) \
  $(HANDOFF_VIEWS)/bfrm_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/bfrm_top_$(corner).lib) \
  $(foreach level_result,$(TOP_RESULT) $(BUILD)/bfrm_lane_pair,$(level_result)/spares_list.tsv $(level_result)/reports/spares.rpt)

# The abstract and the merged GDS are checked before anything is copied.
# Both reports are remade on every run, because the folder they share
# serves whichever top TOP_RESULT selects.
$(HANDOFF_CHECKS)/check_lef.rpt: $(HANDOFF_VIEWS)/bfrm_top.lef $(TOP_RESULT)/final.def \
    $(TOP_RESULT)/final.v scripts/handoff/check_lef.py FORCE
	@mkdir -p $(@D)
	python3 scripts/handoff/check_lef.py --lef $< --def $(TOP_RESULT)/final.def \
	  --netlist $(TOP_RESULT)/final.v > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

$(HANDOFF_CHECKS)/check_gds.rpt: $(TOP_RESULT)/final.gds $(BUILD)/bfrm_lane_pair/final.gds \
    scripts/handoff/check_gds.py FORCE
	@mkdir -p $(@D)
	python3 scripts/handoff/check_gds.py --gds $< --block-gds $(BUILD)/bfrm_lane_pair/final.gds \
	  > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

# The flow's top replaces release 1.4's at the chip, so its abstract and
# its partitions' and SRAMs' places are compared with that release's
# (lef_release.mk)
HANDOFF_RELEASE_REPORTS := $(if $(TOP_ECO),,$(HANDOFF_CHECKS)/compare_lef.rpt $(HANDOFF_CHECKS)/compare_macros.rpt)

# The deep-deskew top goes to a folder of its own, with its own manifest,
# the partition beside it and its abstract against bfrm_top's
DEEP_HANDOFF        := $(BUILD)/handoff_deep
DEEP_HANDOFF_CHECKS := $(HANDOFF_CHECKS)/$(DEEP_TOP)

DEEP_HANDOFF_INPUTS := \
  $(foreach file,odb def v spef gds,$(BUILD)/bfrm_lane_pair/final.$(file) $(DEEP_RESULT)/final.$(file)) \
  $(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair_$(corner).lib) \
  $(DEEP_VIEWS)/$(DEEP_TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(DEEP_VIEWS)/$(DEEP_TOP)_$(corner).lib) \
  $(foreach level_result,$(DEEP_RESULT) $(BUILD)/bfrm_lane_pair,$(level_result)/spares_list.tsv $(level_result)/reports/spares.rpt)

$(DEEP_HANDOFF_CHECKS)/check_lef.rpt: $(DEEP_VIEWS)/$(DEEP_TOP).lef $(DEEP_RESULT)/final.def \
    $(DEEP_RESULT)/final.v scripts/handoff/check_lef.py
	@mkdir -p $(@D)
	python3 scripts/handoff/check_lef.py --lef $< --macro $(DEEP_TOP) --def $(DEEP_RESULT)/final.def \
	  --netlist $(DEEP_RESULT)/final.v > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

$(DEEP_HANDOFF_CHECKS)/check_gds.rpt: $(DEEP_RESULT)/final.gds $(BUILD)/bfrm_lane_pair/final.gds \
    scripts/handoff/check_gds.py
	@mkdir -p $(@D)
	python3 scripts/handoff/check_gds.py --gds $< --top $(DEEP_TOP) --empty $(DEEP_SRAM) \
	  --block-gds $(BUILD)/bfrm_lane_pair/final.gds > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

# An ECO's hand-off leaves out the comparison, whose reference is the
# flow's bfrm_top
DEEP_HANDOFF_REPORTS := $(DEEP_HANDOFF_CHECKS)/check_lef.rpt $(DEEP_HANDOFF_CHECKS)/check_gds.rpt \
  $(if $(TOP_ECO),,$(DEEP_HANDOFF_CHECKS)/compare_lef_deep.rpt)

handoff: $(HANDOFF_INPUTS) $(HANDOFF_CHECKS)/check_lef.rpt $(HANDOFF_CHECKS)/check_gds.rpt \
    $(HANDOFF_RELEASE_REPORTS) $(DEEP_HANDOFF_INPUTS) $(DEEP_HANDOFF_REPORTS)
	python3 scripts/handoff/manifest.py --build $(BUILD) --top-result $(TOP_RESULT) \
	  --top-constraints $(TOP_CONSTRAINTS) $(if $(TOP_ECO),--eco $(TOP_ECO) --eco-release $(ECO_RELEASE)) --out $(HANDOFF) \
	  --reports $(HANDOFF_CHECKS)/check_lef.rpt $(HANDOFF_CHECKS)/check_gds.rpt $(HANDOFF_RELEASE_REPORTS)
	python3 scripts/handoff/manifest.py --top $(DEEP_TOP) --build $(BUILD) --top-result $(DEEP_RESULT) \
	  --top-constraints constraints --out $(DEEP_HANDOFF) --reports $(DEEP_HANDOFF_REPORTS)

# ----------------------------------------------------------------------------
# Deep-deskew top's abstract against bfrm_top's
# ----------------------------------------------------------------------------

# Chip integration swaps one top for the other, so the abstracts may differ
# only in the die height, the top-edge pins raised by it at the same x, and
# the supply straps and obstructions that grow with it. bfrm_top's is the
# flow's, which is release 1.5's.
COMPARE_LEF_TOP    := $(BUILD)/bfrm_top/views/bfrm_top.lef
COMPARE_LEF_FAULTS := $(DEEP_HANDOFF_CHECKS)/faults
compare_lef_deep    = python3 scripts/handoff/compare_lef_deep.py --top $(COMPARE_LEF_TOP)

$(DEEP_HANDOFF_CHECKS)/compare_lef_deep.rpt: $(DEEP_VIEWS)/$(DEEP_TOP).lef $(COMPARE_LEF_TOP) \
    scripts/handoff/compare_lef_deep.py scripts/handoff/compare_lef.py FORCE
	@mkdir -p $(@D)
	$(compare_lef_deep) --deep $< --report $@ > /dev/null || { cat $@; rm -f $@; exit 1; }
	grep -v '^note' $@

compare-lef-deep: $(DEEP_HANDOFF_CHECKS)/compare_lef_deep.rpt

# bfrm_top's abstract made 5.67 um taller, its top-edge pins raised and
# what reaches the top grown, must pass. A pin of the top edge moved one M5
# track along it, a bottom pin moved one M3 track, the second M7 band
# closed and the width grown by 0.054 um must each end in exit 1 with its
# FAIL line.
COMPARE_LEF_RISE := 5.67

# $(call lef_deep_fault,NAME,PATTERN)
lef_deep_fault = \
  status=0; $(compare_lef_deep) --deep $(COMPARE_LEF_FAULTS)/$(1).lef --report $(COMPARE_LEF_FAULTS)/$(1).rpt \
    > /dev/null || status=$$?; \
  test $$status -eq 1 || { echo "$(1): exit $$status, not 1"; exit 1; }; \
  grep '^FAIL  $(2)' $(COMPARE_LEF_FAULTS)/$(1).rpt || { cat $(COMPARE_LEF_FAULTS)/$(1).rpt; exit 1; }

compare-lef-deep-faults: $(COMPARE_LEF_TOP) scripts/handoff/compare_lef_deep.py tests/cases/raise_abstract.py
	rm -rf $(COMPARE_LEF_FAULTS)
	mkdir -p $(COMPARE_LEF_FAULTS)
	python3 tests/cases/raise_abstract.py $(COMPARE_LEF_TOP) $(COMPARE_LEF_FAULTS)/raised.lef \
	  $(DEEP_TOP) $(COMPARE_LEF_RISE)
	$(compare_lef_deep) --deep $(COMPARE_LEF_FAULTS)/raised.lef --report $(COMPARE_LEF_FAULTS)/raised.rpt \
	  || { cat $(COMPARE_LEF_FAULTS)/raised.rpt; exit 1; }
	python3 tests/cases/break_lef_release.py move $(COMPARE_LEF_FAULTS)/raised.lef \
	  $(COMPARE_LEF_FAULTS)/top_pin_moved.lef 'pp_data[0]' 0.048
	@$(call lef_deep_fault,top_pin_moved,pin  pp_data\[0\] bfrm_top)
	python3 tests/cases/break_lef_release.py move $(COMPARE_LEF_FAULTS)/raised.lef \
	  $(COMPARE_LEF_FAULTS)/bottom_pin_moved.lef lane_clk_0 0.048
	@$(call lef_deep_fault,bottom_pin_moved,pin  lane_clk_0 bfrm_top)
	python3 tests/cases/break_lef_release.py close $(COMPARE_LEF_FAULTS)/raised.lef \
	  $(COMPARE_LEF_FAULTS)/closed_band.lef M7 2
	@$(call lef_deep_fault,closed_band,M7 band openings)
	python3 tests/cases/break_lef_release.py size $(COMPARE_LEF_FAULTS)/raised.lef \
	  $(COMPARE_LEF_FAULTS)/wider.lef 0.054 0
	@$(call lef_deep_fault,wider,SIZE)
	@echo "compare-lef-deep-faults: bfrm_top's abstract raised by $(COMPARE_LEF_RISE) um passes, and a moved top-edge pin, a moved bottom pin, a closed band and a wider die each fail, as they must"

# ----------------------------------------------------------------------------
# Views against flat timing
# ----------------------------------------------------------------------------

view_check = python3 scripts/handoff/check_views.py --tool $(LAYOUT) --platform $(PLATFORM_DIR) \
  --netlists $(BUILD) --top-result $(TOP_RESULT) --top-constraints $(TOP_CONSTRAINTS) \
  --threads $(HANDOFF_SESSIONS) \
  --tolerance $(HANDOFF_TOLERANCE) --tolerance-percent $(HANDOFF_TOLERANCE_PERCENT)

deep_view_check = python3 scripts/handoff/check_views.py --top $(DEEP_TOP) --sram $(DEEP_SRAM) \
  --tool $(LAYOUT) --platform $(PLATFORM_DIR) --netlists $(BUILD) --top-result $(DEEP_RESULT) \
  --top-constraints constraints --threads $(HANDOFF_SESSIONS) \
  --tolerance $(HANDOFF_TOLERANCE) --tolerance-percent $(HANDOFF_TOLERANCE_PERCENT)

# A chip netlist holds both tops, so their netlists may share no module
# name but the partition's and the kit's cells' (specification, section 16.2)
module_check = python3 scripts/handoff/check_modules.py --shared bfrm_lane_pair --platform $(PLATFORM_DIR)

# Each top's views against its flat timing, then the module names of both
# netlists; every step runs
check-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/bfrm_top_$(corner).lib) \
    $(HANDOFF_VIEWS)/bfrm_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(DEEP_VIEWS)/$(DEEP_TOP)_$(corner).lib) $(DEEP_VIEWS)/$(DEEP_TOP).lef \
    $(TOP_RESULT)/final.v $(DEEP_RESULT)/final.v
	status=0; \
	$(view_check) --views $(HANDOFF_VIEWS) --lef $(HANDOFF_VIEWS)/bfrm_top.lef \
	  --corners $(HANDOFF_CORNERS) --out $(HANDOFF_CHECKS)/views || status=1; \
	$(deep_view_check) --views $(DEEP_VIEWS) --lef $(DEEP_VIEWS)/$(DEEP_TOP).lef \
	  --corners $(HANDOFF_CORNERS) --out $(DEEP_HANDOFF_CHECKS)/views || status=1; \
	$(module_check) --netlist $(TOP_RESULT)/final.v --netlist $(DEEP_RESULT)/final.v \
	  --report $(HANDOFF_CHECKS)/modules.rpt || status=1; \
	exit $$status

# An SS view with one output arc 10% slower, a view without the chip's
# scan ports, and an abstract with a pin on the wrong edge and an M7 band
# blocked: every check must fail on its input. So must the deep-deskew
# top's SS view with the same arc slower, a copy of its netlist with
# bfrm_top's module added, and the faults of its abstract against
# bfrm_top's.
HANDOFF_FAULTS := $(HANDOFF_CHECKS)/faults

check-handoff-faults: $(HANDOFF_VIEWS)/bfrm_top_ss.lib $(HANDOFF_VIEWS)/bfrm_top.lef \
    $(DEEP_VIEWS)/$(DEEP_TOP)_ss.lib $(DEEP_VIEWS)/$(DEEP_TOP).lef $(TOP_RESULT)/final.v $(DEEP_RESULT)/final.v
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/scaled $(HANDOFF_FAULTS)/missing
	python3 tests/cases/break_view.py scale $< $(HANDOFF_FAULTS)/scaled/bfrm_top_ss.lib pp_data[0] 1.1
	python3 tests/cases/break_view.py drop $< $(HANDOFF_FAULTS)/missing/bfrm_top_ss.lib scan_out[3]
	! $(view_check) --views $(HANDOFF_FAULTS)/scaled --lef $(HANDOFF_VIEWS)/bfrm_top.lef --corners ss \
	  --out $(HANDOFF_FAULTS)/scaled/check
	grep -q "pp_data\[0\] max delay" $(HANDOFF_FAULTS)/scaled/check/summary.txt
	! $(view_check) --views $(HANDOFF_FAULTS)/missing --lef $(HANDOFF_VIEWS)/bfrm_top.lef --corners ss \
	  --out $(HANDOFF_FAULTS)/missing/check
	grep -q "scan_out\[3\]" $(HANDOFF_FAULTS)/missing/check/summary.txt
	python3 tests/cases/break_abstract.py $(HANDOFF_VIEWS)/bfrm_top.lef $(HANDOFF_FAULTS)/broken.lef lane_clk_0
	! python3 scripts/handoff/check_lef.py --lef $(HANDOFF_FAULTS)/broken.lef \
	  --def $(TOP_RESULT)/final.def --netlist $(TOP_RESULT)/final.v > $(HANDOFF_FAULTS)/broken_lef.rpt
	grep -q "FAIL  pins on their edges  lane_clk_0 not on bottom edge" $(HANDOFF_FAULTS)/broken_lef.rpt
	grep -q "FAIL  M7 obstructions leave the bands open" $(HANDOFF_FAULTS)/broken_lef.rpt
	@echo "check-handoff-faults: the view check fails on a scaled arc and a missing port, the abstract check on a moved pin and a blocked band, as they must"
	mkdir -p $(HANDOFF_FAULTS)/deep_scaled
	python3 tests/cases/break_view.py scale $(DEEP_VIEWS)/$(DEEP_TOP)_ss.lib \
	  $(HANDOFF_FAULTS)/deep_scaled/$(DEEP_TOP)_ss.lib pp_data[0] 1.1
	! $(deep_view_check) --views $(HANDOFF_FAULTS)/deep_scaled --lef $(DEEP_VIEWS)/$(DEEP_TOP).lef --corners ss \
	  --out $(HANDOFF_FAULTS)/deep_scaled/check
	grep -q "pp_data\[0\] max delay" $(HANDOFF_FAULTS)/deep_scaled/check/summary.txt
	cat $(DEEP_RESULT)/final.v $(TOP_RESULT)/final.v > $(HANDOFF_FAULTS)/deep_with_top.v
	! $(module_check) --netlist $(TOP_RESULT)/final.v --netlist $(HANDOFF_FAULTS)/deep_with_top.v \
	  --report $(HANDOFF_FAULTS)/modules.rpt > /dev/null
	grep "^FAIL  module bfrm_top  defined in" $(HANDOFF_FAULTS)/modules.rpt
	$(MAKE) --no-print-directory compare-lef-deep-faults
	@echo "check-handoff-faults: the deep-deskew top's view check fails on a scaled arc, and the module check on a netlist that also defines bfrm_top, as they must"

# ----------------------------------------------------------------------------
# Gray bus datasheet
# ----------------------------------------------------------------------------

# From the tables of the last check-gray run, which make check-gray remakes,
# and which must have timed the top that TOP_RESULT selects. RUN_COMMIT
# names the commit of that run.
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-dirty)
GRAY_TABLES := $(BUILD)/checks_timing
GRAY_DOC    ?= doc/gray_buses.rst

gray-report:
	python3 scripts/timing/gray_doc.py --tables $(GRAY_TABLES) --netlists $(BUILD) \
	  --top-result $(TOP_RESULT) --commit $(RUN_COMMIT) --out $(GRAY_DOC)

# A table without one bus, a missing corner, and tables of another top
GRAY_FAULTS := $(BUILD)/checks_timing_faults

gray-report-faults:
	rm -rf $(GRAY_FAULTS)
	mkdir -p $(GRAY_FAULTS)/one_bus_less $(GRAY_FAULTS)/no_ff $(GRAY_FAULTS)/other_top
	grep -v "u_lane_pair_5/u_lane_side_1.u_eb_write.u_sync_rd_ptr" $(GRAY_TABLES)/gray_bits_bfrm_top_ss_func.tsv \
	  > $(GRAY_FAULTS)/one_bus_less/gray_bits_bfrm_top_ss_func.tsv
	cp $(GRAY_TABLES)/gray_bits_bfrm_top_ff_func.tsv $(GRAY_FAULTS)/one_bus_less/
	cp $(GRAY_TABLES)/gray_bits_bfrm_top_ss_func.tsv $(GRAY_FAULTS)/no_ff/
	! python3 scripts/timing/gray_doc.py --tables $(GRAY_FAULTS)/one_bus_less --netlists $(BUILD) \
	  --top-result $(TOP_RESULT) \
	  --commit $(RUN_COMMIT) --out $(GRAY_FAULTS)/one_bus_less.rst > $(GRAY_FAULTS)/one_bus_less.log
	grep -q "31 of 32 buses, missing lane 11 read pointer" $(GRAY_FAULTS)/one_bus_less.log
	! python3 scripts/timing/gray_doc.py --tables $(GRAY_FAULTS)/no_ff --netlists $(BUILD) \
	  --top-result $(TOP_RESULT) \
	  --commit $(RUN_COMMIT) --out $(GRAY_FAULTS)/no_ff.rst > $(GRAY_FAULTS)/no_ff.log
	grep -q "no table for FF" $(GRAY_FAULTS)/no_ff.log
	for corner in ss ff; do \
	  sed 's|^# top result .*|# top result $(abspath $(BUILD))/bfrm_top_other|' \
	    $(GRAY_TABLES)/gray_bits_bfrm_top_$${corner}_func.tsv \
	    > $(GRAY_FAULTS)/other_top/gray_bits_bfrm_top_$${corner}_func.tsv; \
	done
	! python3 scripts/timing/gray_doc.py --tables $(GRAY_FAULTS)/other_top --netlists $(BUILD) \
	  --top-result $(TOP_RESULT) \
	  --commit $(RUN_COMMIT) --out $(GRAY_FAULTS)/other_top.rst > $(GRAY_FAULTS)/other_top.log
	grep -q "bfrm_top_other, not on" $(GRAY_FAULTS)/other_top.log
	@echo "gray-report-faults: the generator fails on a missing bus, a missing corner and tables of another top, as it must"
