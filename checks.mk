# ============================================================================
# checks.mk : tests and sign-off checks run by CI
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
CHECKS        := $(BUILD)/checks

.PHONY: test test-model test-function test-flow test-top test-early test-check-faults \
  test-lane-function test-lane-flow test-function-top test-function-deep test-function-partition

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------

# Two lanes side by side, each one step at a time, so that no more than two
# heavy jobs run at once: the function checks of bfrm_top, the runs of the
# rules mended at the ports and the function checks of the partition, and
# those of the deep-deskew top followed by the flow, both
# placed tops, early sign-off and the fault cases. A lane's output shows as
# each of its steps ends.
test: test-model
	$(MAKE) --no-print-directory -j2 --output-sync=line test-lane-function test-lane-flow

test-lane-function:
	$(MAKE) --no-print-directory test-function-top
	$(MAKE) --no-print-directory port-rules port-rules-faults
	$(MAKE) --no-print-directory test-function-partition

test-lane-flow:
	$(MAKE) --no-print-directory test-function-deep
	$(MAKE) --no-print-directory test-flow
	$(MAKE) --no-print-directory test-top
	$(MAKE) --no-print-directory test-early
	$(MAKE) --no-print-directory test-check-faults

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

test-model:
	python3 -m pytest -q tests/model

# ----------------------------------------------------------------------------
# Lock, design description, bench, coverage and mutants at every level
# ----------------------------------------------------------------------------

# The top is tested as the selected top's configuration gives it: after an
# ECO, on the ECO's patched sources. The deep-deskew top is tested on
# rtl/ with its configuration define.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

test-function: test-function-top test-function-deep test-function-partition

test-function-top: $(TOP_SOURCES)
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) \
	  --out $(CHECKS)/bfrm_top.function

test-function-deep:
	$(SIGNOFF) run $(DEEP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) \
	  --out $(CHECKS)/$(DEEP_TOP).function

test-function-partition:
	$(SIGNOFF) run signoff/bfrm_lane_pair.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) \
	  --out $(CHECKS)/bfrm_lane_pair.function

# ----------------------------------------------------------------------------
# Partition through global placement, with its equivalence proof
# ----------------------------------------------------------------------------

test-flow: ci

# ----------------------------------------------------------------------------
# Both tops placed on the partition's views, held to their floorplan targets
# ----------------------------------------------------------------------------

test-top: bfrm_top-check $(DEEP_TOP)-check

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

# The top's run reads the partition's views at every corner. After an ECO
# the top's synthesized netlist is that of the ECO's sources.
TOP_EARLY_NETLIST = $(if $(TOP_ECO),$(ECO_FULL)/bfrm_top/synth.v,$(BUILD)/bfrm_top/synth.v)

test-early: $(BUILD)/bfrm_lane_pair/scan_stitch.def $(if $(TOP_ECO),eco-synth,$(BUILD)/bfrm_top/synth.v) \
    $(DEEP_RESULT)/synth.v \
    $(foreach corner,ss tt ff,$(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair_$(corner).lib)
	$(SIGNOFF) run signoff/bfrm_lane_pair.toml -j $(SIGNOFF_JOBS) \
	  --early $(BUILD)/bfrm_lane_pair/scan_stitch.def --out $(CHECKS)/bfrm_lane_pair.early
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) \
	  --early $(TOP_EARLY_NETLIST) --out $(CHECKS)/bfrm_top.early
	$(SIGNOFF) run $(DEEP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) \
	  --early $(DEEP_RESULT)/synth.v --out $(CHECKS)/$(DEEP_TOP).early

# ----------------------------------------------------------------------------
# The floorplan checks must fail on layouts that break their rules
# ----------------------------------------------------------------------------

TOP_CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair.lef

test-check-faults: $(BUILD)/bfrm_lane_pair/scan_stitch.def $(BUILD)/bfrm_lane_pair/synth.v \
    $(BUILD)/bfrm_top/placed.def $(DEEP_RESULT)/placed.def
	@mkdir -p $(CHECKS)
	python3 tests/cases/move_pin.py $(BUILD)/bfrm_lane_pair/scan_stitch.def lane_clk_0 top \
	  > $(CHECKS)/pin_on_top.def
	if python3 scripts/check_floorplan.py --def $(CHECKS)/pin_on_top.def \
	    --settings flow/bfrm_lane_pair/settings.tcl --netlist $(BUILD)/bfrm_lane_pair/synth.v \
	    --platform $(PLATFORM_DIR) > $(CHECKS)/pin_on_top.rpt; then \
	  echo "floorplan check passed a pin on the wrong edge"; exit 1; \
	fi
	grep -q "lane_clk_0 on top" $(CHECKS)/pin_on_top.rpt
	@echo "floorplan check fails on a pin moved to the wrong edge, as it must"
	python3 tests/cases/break_top_floorplan.py $(BUILD)/bfrm_top/placed.def $(CHECKS)/broken_top.def
	if python3 scripts/check_top_floorplan.py --def $(CHECKS)/broken_top.def \
	    --settings flow/bfrm_top/settings.tcl --limits signoff/bfrm_top.limits.toml \
	    $(addprefix --lef ,$(TOP_CHECK_LEFS)) > $(CHECKS)/broken_top.rpt; then \
	  echo "top floorplan check passed a broken floorplan"; exit 1; \
	fi
	grep -q "FAIL  SRAM 3 pins west" $(CHECKS)/broken_top.rpt
	grep -q "FAIL  M7 bands clear" $(CHECKS)/broken_top.rpt
	grep -q "FAIL  channel width" $(CHECKS)/broken_top.rpt
	@echo "top floorplan check fails on a mirrored SRAM, a wide channel and a strap in an M7 band, as it must"
	python3 tests/cases/break_top_floorplan.py $(DEEP_RESULT)/placed.def $(CHECKS)/broken_deep.def
	if python3 scripts/check_top_floorplan.py --def $(CHECKS)/broken_deep.def \
	    --settings $($(DEEP_TOP)_SETTINGS) --limits signoff/$(DEEP_TOP).limits.toml \
	    $(addprefix --lef ,$($(DEEP_TOP)_CHECK_LEFS)) > $(CHECKS)/broken_deep.rpt; then \
	  echo "top floorplan check passed a broken floorplan of $(DEEP_TOP)"; exit 1; \
	fi
	grep -q "FAIL  SRAM 3 pins west" $(CHECKS)/broken_deep.rpt
	grep -q "FAIL  M7 bands clear" $(CHECKS)/broken_deep.rpt
	grep -q "FAIL  channel width" $(CHECKS)/broken_deep.rpt
	@echo "top floorplan check fails on the same three faults in $(DEEP_TOP), as it must"
	python3 tests/cases/ir/make_reports.py $(CHECKS)/ir
	for top in top_over top_garbled top_one_rail; do \
	  if python3 scripts/check_ir_sum.py --partition $(CHECKS)/ir/partition.json \
	      --top $(CHECKS)/ir/$$top.json > $(CHECKS)/ir/$$top.rpt 2>&1; then \
	    echo "IR sum check passed $$top"; exit 1; \
	  fi; \
	done
	grep -q "VDD .*OVER" $(CHECKS)/ir/top_over.rpt
	grep -q "cannot read 'drop not computed'" $(CHECKS)/ir/top_garbled.rpt
	grep -q "VSS    measured at one level only" $(CHECKS)/ir/top_one_rail.rpt
	@echo "IR sum check fails on a sum over 3%, an unreadable drop and a missing rail, as it must"
	$(MAKE) --no-print-directory eco-start-faults b1-unit b1-unit-faults check-spares-faults \
	  check-layers-faults-small lof-unit lof-unit-faults lof-timer-unit lof-timer-unit-faults \
	  depth-check-faults

# ----------------------------------------------------------------------------
# Pictures of the placed top and both routed levels
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures: doc/images/bfrm_top_placed.png doc/images/bfrm_top_final.png \
  doc/images/bfrm_lane_pair_final.png doc/images/bfrm_top_spares.png \
  doc/images/bfrm_lane_pair_spares.png doc/images/bfrm_top_clock_tree.png \
  doc/images/bfrm_top_deep_final.png

doc/images/bfrm_top_placed.png: $(BUILD)/bfrm_top/placed.png
	@mkdir -p $(@D)
	convert $< -resize 1200x $@

doc/images/bfrm_top_final.png: $(TOP_RESULT)/final.png
	@mkdir -p $(@D)
	convert $< -resize 1200x $@

doc/images/bfrm_top_deep_final.png: $(BUILD)/bfrm_top_deep/final.png
	@mkdir -p $(@D)
	convert $< -resize 1200x $@

doc/images/bfrm_lane_pair_final.png: $(BUILD)/bfrm_lane_pair/final.png
	@mkdir -p $(@D)
	convert $< -resize x900 $@

# The core clock tree's top levels and SRAM branches on the routed top
$(TOP_RESULT)/clock_tree_die.png: $(TOP_RESULT)/final.def scripts/analysis/inserted_image.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$(bfrm_top_SETTINGS) STAGE_IN=$< STAGE_OUT=$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/analysis/inserted_image.tcl \
	  > $(TOP_RESULT)/logs/clock_tree_image.log 2>&1 \
	  || { tail -n 20 $(TOP_RESULT)/logs/clock_tree_image.log; exit 1; }

doc/images/bfrm_top_clock_tree.png: $(TOP_RESULT)/clock_tree_die.png $(TOP_RESULT)/final.def \
    scripts/analysis/mark_clock_tree.py
	python3 scripts/analysis/mark_clock_tree.py --image $< --def $(TOP_RESULT)/final.def \
	  --out $(TOP_RESULT)/clock_tree.png
	convert $(TOP_RESULT)/clock_tree.png -resize 1600x $@

# ----------------------------------------------------------------------------
# Whole sign-off of every level, partition first
# ----------------------------------------------------------------------------

# An ECO's top is signed off against the netlist of the ECO's own synthesis
TOP_SIGNOFF_INPUTS := $(if $(TOP_ECO),eco top-result-reports eco-synth,frozen-start)

# The partition is laid out once, then both tops side by side, each at
# THREADS
.PHONY: signoff-layouts
signoff-layouts:
	$(MAKE) --no-print-directory bfrm_lane_pair-final
	$(MAKE) --no-print-directory -j2 bfrm_top-final $(DEEP_TOP)-final

# Both tops' level checks read the partition's run under build/signoff, so
# the tops run after it, even when its verdict is not a pass, and side by
# side. A run with --record rewrites runs/signoff.csv, so then they run one
# after the other.
.PHONY: signoff-tops signoff-top signoff-deep
SIGNOFF_TOP_JOBS = $(if $(filter --record,$(SIGNOFF_FLAGS)),-j1,-j2)

signoff-tops: signoff-top signoff-deep

signoff-top:
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(TOP_SIGNOFF)

signoff-deep:
	$(SIGNOFF) run $(DEEP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(DEEP_SIGNOFF)

# The flow's top has release 1.4's routed top, rebuilt from its commit, as
# its frozen start. An ECO's top is signed off on its own configuration
# into its own folder, with the release's top built as its frozen start.
# The deep-deskew top is signed off beside it into build/signoff/bfrm_top_deep.
# Then the project's own checks of what the command does not measure, on
# both tops: the netlist checks, flat timing, Gray buses and clock trees,
# the static drop of the partition added to each top's per rail, the
# spares, and each of those checks seen failing on a broken input. A
# changed top adds the mask layers against the release and the slack at
# its endpoints; the flow's top adds the partitions' and SRAMs' places
# against release 1.4, and its layout is held to release 1.7's hashes.
# The runs of the rules mended at the ports and both tops' elaboration
# checks are seen failing. Every step runs; any failure fails.
# SIGNOFF_FLAGS=--record writes every level's figures to runs/signoff.csv.
.PHONY: signoff check-ir
signoff: signoff-layouts $(TOP_SIGNOFF_INPUTS)
	status=0; \
	$(SIGNOFF) run signoff/bfrm_lane_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/bfrm_lane_pair || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_TOP_JOBS) --output-sync=target signoff-tops || status=1; \
	$(MAKE) -k check-netlist || status=1; \
	$(MAKE) -k check-timing || status=1; \
	$(MAKE) check-ir || status=1; \
	$(MAKE) -k check-spares || status=1; \
	$(MAKE) -k check-netlist-faults check-timing-faults check-spares-faults || status=1; \
	$(MAKE) eco-start-faults b1-unit b1-unit-faults lof-unit lof-unit-faults || status=1; \
	$(MAKE) lof-timer-unit lof-timer-unit-faults || status=1; \
	$(MAKE) port-rules port-rules-faults || status=1; \
	$(if $(TOP_ECO),$(MAKE) check-layers check-layers-faults eco-paths || status=1;) \
	$(if $(TOP_ECO),,$(MAKE) check-macros-release check-macros-release-faults || status=1;) \
	$(if $(TOP_ECO),,$(MAKE) $(RELEASES)/1.7/checked.log || status=1;) \
	$(MAKE) depth-check-faults || status=1; \
	exit $$status

# The partition's drop added to each top's
check-ir:
	status=0; \
	for report in $(TOP_SIGNOFF)/report.json $(DEEP_SIGNOFF)/report.json; do \
	  echo "bfrm_lane_pair with $$report"; \
	  python3 scripts/check_ir_sum.py --partition $(BUILD)/signoff/bfrm_lane_pair/report.json \
	    --top $$report || status=1; \
	done; \
	exit $$status
