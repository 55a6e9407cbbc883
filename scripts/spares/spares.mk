# ============================================================================
# spares.mk : spare report of both levels, its faults and pictures
# ============================================================================

SPARE_FAULTS := $(BUILD)/checks_spares
SPARE_LEFS   = $(addprefix --lef ,$(bfrm_top_CHECK_LEFS))

.PHONY: check-spares check-spares-faults

# $(call spare_check,LEVEL,DEF,REPORT[,LIST])
spare_check = python3 scripts/spares/check_spares.py --def $(2) --plan $(BUILD)/$(1)/spares.tsv \
  --placed $(BUILD)/$(1)/spares_placed.tsv $(SPARE_LEFS) --report $(3) $(if $(4),--list $(4))

# ----------------------------------------------------------------------------
# Spares of the routed levels
# ----------------------------------------------------------------------------

$(BUILD)/%/reports/spares.rpt $(BUILD)/%/spares_list.tsv: $(BUILD)/%/final.def \
    $(BUILD)/%/spares.tsv $(BUILD)/%/spares_placed.tsv scripts/spares/check_spares.py
	@mkdir -p $(BUILD)/$*/reports
	$(call spare_check,$*,$<,$(BUILD)/$*/reports/spares.rpt,$(BUILD)/$*/spares_list.tsv) > /dev/null \
	  || { cat $(BUILD)/$*/reports/spares.rpt; rm -f $(BUILD)/$*/spares_list.tsv; exit 1; }
	cat $(BUILD)/$*/reports/spares.rpt

check-spares: $(BUILD)/bfrm_lane_pair/reports/spares.rpt $(BUILD)/bfrm_top/reports/spares.rpt

# ----------------------------------------------------------------------------
# Fault cases on the placed top
# ----------------------------------------------------------------------------

# A spare removed, moved, resized, its output or an input on a net of the
# function, and an island moved far from its logic: each must fail, with
# exit status 1 and its reason, while the placed top itself passes. With
# the bound cut to 4 um, islands must serve too few registers within it.
SPARE_CASES := removed:missing moved:moved resized:resized \
  output_connected:connected_to_function input_connected:connected_to_function

check-spares-faults: $(BUILD)/bfrm_top/placed.def $(BUILD)/bfrm_top/spares.tsv \
    scripts/spares/check_spares.py tests/cases/break_spares.py
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	$(call spare_check,bfrm_top,$<,$(SPARE_FAULTS)/placed.rpt) > /dev/null \
	  || { cat $(SPARE_FAULTS)/placed.rpt; exit 1; }
	python3 tests/cases/break_spares.py $< $(SPARE_FAULTS) > $(SPARE_FAULTS)/cases.log
	for case in $(SPARE_CASES); do \
	  name=$${case%%:*}; reason=$$(echo $${case#*:} | tr _ ' '); \
	  $(call spare_check,bfrm_top,$(SPARE_FAULTS)/$$name.def,$(SPARE_FAULTS)/$$name.rpt) > /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "spare check gave exit $$status on case $$name"; exit 1; fi; \
	  grep -q "^FAIL  .*  $$reason (" $(SPARE_FAULTS)/$$name.rpt \
	    || { echo "spare check did not report '$$reason' on case $$name"; exit 1; }; \
	done
	python3 scripts/spares/check_spares.py --def $(SPARE_FAULTS)/island_far.def \
	  --plan $(BUILD)/bfrm_top/spares.tsv --placed $(SPARE_FAULTS)/spares_placed_far.tsv $(SPARE_LEFS) \
	  --report $(SPARE_FAULTS)/island_far.rpt > /dev/null; test $$? -eq 1
	grep -q "^FAIL  .*  -  beyond bound (" $(SPARE_FAULTS)/island_far.rpt
	python3 scripts/spares/check_spares.py --def $< --plan $(BUILD)/bfrm_top/spares.tsv \
	  --placed $(BUILD)/bfrm_top/spares_placed.tsv $(SPARE_LEFS) --bound 4 \
	  --report $(SPARE_FAULTS)/bound_4.rpt > /dev/null; test $$? -eq 1
	grep -q "^FAIL  .*  -  serves too few within the bound (" $(SPARE_FAULTS)/bound_4.rpt
	@echo "check-spares-faults: the spare check fails on a spare removed, moved, resized or connected to the function, on an island far from its logic and on a bound of 4 um, as it must"

# ----------------------------------------------------------------------------
# Pictures with the islands marked
# ----------------------------------------------------------------------------

$(BUILD)/%/spares_die.png: $(BUILD)/%/final.def scripts/analysis/inserted_image.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=flow/$*/settings.tcl \
	  STAGE_IN=$< STAGE_OUT=$@ openroad -exit -no_splash -threads $(THREADS) \
	  scripts/analysis/inserted_image.tcl > $(BUILD)/$*/logs/spares_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/spares_image.log; exit 1; }

doc/images/%_spares.png: $(BUILD)/%/spares_die.png $(BUILD)/%/spares_list.tsv \
    scripts/spares/spare_image.py
	python3 scripts/spares/spare_image.py --image $< --spares $(BUILD)/$*/spares_list.tsv \
	  --def $(BUILD)/$*/final.def --bound $(SPARE_BOUND_UM) \
	  --width $(if $(filter bfrm_lane_pair,$*),700,1600) --out $@
