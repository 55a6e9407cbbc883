# ============================================================================
# layers.mk : mask layers of a changed top against the release
# ============================================================================

LAYER_PYTHON := $(or $(PYTHON_EXE),python3)
LAYER_CHECKS := $(BUILD)/checks_layers
LAYER_KIT    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# $(call compare_layers,NEW,REFERENCE,REPORT)
compare_layers = $(LAYER_PYTHON) eco/scripts/compare_layers.py --new $(1) --reference $(2) \
  --technology $(gds_technology) --report $(3)

.PHONY: check-layers check-layers-faults check-layers-faults-small

# ----------------------------------------------------------------------------
# Routed top against the release
# ----------------------------------------------------------------------------

# Phony, so that a failing report is kept for reading
check-layers: $(TOP_RESULT)/final.gds $(START_TOP)/final.gds eco/scripts/compare_layers.py
	$(call compare_layers,$<,$(START_TOP)/final.gds,$(TOP_RESULT)/reports/layers.rpt) > /dev/null \
	  || { cat $(TOP_RESULT)/reports/layers.rpt; exit 1; }
	cat $(TOP_RESULT)/reports/layers.rpt

# ----------------------------------------------------------------------------
# Fault cases on the release's GDS
# ----------------------------------------------------------------------------

# The release against itself passes; one standard cell moved by one site
# must fail on the base layers
check-layers-faults: $(BUILD)/bfrm_top/final.gds eco/scripts/compare_layers.py tests/cases/move_gds_cell.py
	rm -rf $(LAYER_CHECKS)/release && mkdir -p $(LAYER_CHECKS)/release
	$(call compare_layers,$<,$<,$(LAYER_CHECKS)/release/same.rpt) > /dev/null \
	  || { cat $(LAYER_CHECKS)/release/same.rpt; exit 1; }
	grep -q "^routing layers that differ: none" $(LAYER_CHECKS)/release/same.rpt
	$(LAYER_PYTHON) tests/cases/move_gds_cell.py $< $(LAYER_CHECKS)/release/moved.gds
	$(call compare_layers,$(LAYER_CHECKS)/release/moved.gds,$<,$(LAYER_CHECKS)/release/moved.rpt) \
	  > /dev/null; test $$? -eq 1
	grep -q "^FAIL  base layer 11/0 .* differs: .* only in the new file" $(LAYER_CHECKS)/release/moved.rpt
	grep "^compared in" $(LAYER_CHECKS)/release/same.rpt $(LAYER_CHECKS)/release/moved.rpt
	rm -f $(LAYER_CHECKS)/release/moved.gds
	@echo "check-layers-faults: the layer check passes the release against itself and fails on a cell moved by one site, as it must"

# ----------------------------------------------------------------------------
# Fault cases on small GDS files, for CI
# ----------------------------------------------------------------------------

# Two kit cells and a wire. The wire lengthened must pass and name M2; a
# cell moved by one site, a missing file and a file that is no GDS must fail.
check-layers-faults-small: eco/scripts/compare_layers.py tests/cases/make_layer_cases.py
	rm -rf $(LAYER_CHECKS)/small && mkdir -p $(LAYER_CHECKS)/small
	$(LAYER_PYTHON) tests/cases/make_layer_cases.py --kit $(LAYER_KIT) --out $(LAYER_CHECKS)/small \
	  > $(LAYER_CHECKS)/small/cases.log
	$(call compare_layers,$(LAYER_CHECKS)/small/wire.gds,$(LAYER_CHECKS)/small/base.gds,$(LAYER_CHECKS)/small/wire.rpt) \
	  > /dev/null || { cat $(LAYER_CHECKS)/small/wire.rpt; exit 1; }
	grep -q "^routing layers that differ: M2 (20/0)$$" $(LAYER_CHECKS)/small/wire.rpt
	$(call compare_layers,$(LAYER_CHECKS)/small/moved.gds,$(LAYER_CHECKS)/small/base.gds,$(LAYER_CHECKS)/small/moved.rpt) \
	  > /dev/null; test $$? -eq 1
	grep -q "^FAIL  base layer 7/0 .* NAND2xp5_ASAP7_75t_R at r0 0.27,0 um in the top only in the new file" \
	  $(LAYER_CHECKS)/small/moved.rpt
	$(call compare_layers,$(LAYER_CHECKS)/small/missing.gds,$(LAYER_CHECKS)/small/base.gds,$(LAYER_CHECKS)/small/missing.rpt) \
	  > /dev/null; test $$? -eq 1
	grep -q "^FAIL  cannot compare: .*missing.gds does not exist" $(LAYER_CHECKS)/small/missing.rpt
	echo "not a layout" > $(LAYER_CHECKS)/small/text.gds
	$(call compare_layers,$(LAYER_CHECKS)/small/text.gds,$(LAYER_CHECKS)/small/base.gds,$(LAYER_CHECKS)/small/text.rpt) \
	  > /dev/null; test $$? -eq 1
	grep -q "^FAIL  cannot compare: cannot read" $(LAYER_CHECKS)/small/text.rpt
	@echo "check-layers-faults-small: the layer check passes a changed wire and fails on a moved cell and on unreadable files, as it must"
