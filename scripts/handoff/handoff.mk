# ============================================================================
# handoff.mk : hand-off views of the top and their checks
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

.PHONY: handoff check-handoff check-handoff-faults gray-report gray-report-faults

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

handoff: $(HANDOFF_INPUTS) $(HANDOFF_CHECKS)/check_lef.rpt $(HANDOFF_CHECKS)/check_gds.rpt \
    $(HANDOFF_RELEASE_REPORTS)
	python3 scripts/handoff/manifest.py --build $(BUILD) --top-result $(TOP_RESULT) \
	  --top-constraints $(TOP_CONSTRAINTS) $(if $(TOP_ECO),--eco $(TOP_ECO) --eco-release $(ECO_RELEASE)) --out $(HANDOFF) \
	  --reports $(HANDOFF_CHECKS)/check_lef.rpt $(HANDOFF_CHECKS)/check_gds.rpt $(HANDOFF_RELEASE_REPORTS)

# ----------------------------------------------------------------------------
# Views against flat timing
# ----------------------------------------------------------------------------

view_check = python3 scripts/handoff/check_views.py --tool $(LAYOUT) --platform $(PLATFORM_DIR) \
  --netlists $(BUILD) --top-result $(TOP_RESULT) --top-constraints $(TOP_CONSTRAINTS) \
  --threads $(HANDOFF_SESSIONS) \
  --tolerance $(HANDOFF_TOLERANCE) --tolerance-percent $(HANDOFF_TOLERANCE_PERCENT)

check-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/bfrm_top_$(corner).lib) \
    $(HANDOFF_VIEWS)/bfrm_top.lef
	$(view_check) --views $(HANDOFF_VIEWS) --lef $(HANDOFF_VIEWS)/bfrm_top.lef \
	  --corners $(HANDOFF_CORNERS) --out $(HANDOFF_CHECKS)/views

# An SS view with one output arc 10% slower, a view without the chip's
# scan ports, and an abstract with a pin on the wrong edge and an M7 band
# blocked: every check must fail on its input
HANDOFF_FAULTS := $(HANDOFF_CHECKS)/faults

check-handoff-faults: $(HANDOFF_VIEWS)/bfrm_top_ss.lib $(HANDOFF_VIEWS)/bfrm_top.lef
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
