# ============================================================================
# spares.mk : spare report of both levels, its faults and pictures
# ============================================================================

SPARE_FAULTS      := $(BUILD)/checks_spares
DEEP_SPARE_FAULTS := $(BUILD)/checks_spares_deep
SPARE_LEFS         = $(addprefix --lef ,$(bfrm_top_CHECK_LEFS))

# Each top with its own SRAM; the partition and an ECO's top take bfrm_top's
spare_lefs = $(addprefix --lef ,$(or $($(1)_CHECK_LEFS),$(bfrm_top_CHECK_LEFS)))

.PHONY: check-spares check-spares-faults

# $(call spare_check,LEVEL,DEF,REPORT[,LIST[,CHANGES]])
spare_check = python3 scripts/spares/check_spares.py --def $(2) --plan $(BUILD)/$(1)/spares.tsv \
  --placed $(BUILD)/$(1)/spares_placed.tsv $(call spare_lefs,$(1)) --report $(3) $(if $(4),--list $(4)) \
  $(if $(5),--changes $(5))

# Against the plan and places of an ECO's start
# $(call spare_check_start,DEF,REPORT[,LIST[,CHANGES]])
spare_check_start = python3 scripts/spares/check_spares.py --def $(1) --plan $(START_TOP)/spares.tsv \
  --placed $(START_TOP)/spares_placed.tsv $(SPARE_LEFS) --report $(2) $(if $(3),--list $(3)) \
  $(if $(4),--changes $(4))

# ----------------------------------------------------------------------------
# Spares of the routed levels
# ----------------------------------------------------------------------------

$(BUILD)/%/reports/spares.rpt $(BUILD)/%/spares_list.tsv: $(BUILD)/%/final.def \
    $(BUILD)/%/spares.tsv $(BUILD)/%/spares_placed.tsv scripts/spares/check_spares.py
	@mkdir -p $(BUILD)/$*/reports
	$(call spare_check,$*,$<,$(BUILD)/$*/reports/spares.rpt,$(BUILD)/$*/spares_list.tsv) > /dev/null \
	  || { cat $(BUILD)/$*/reports/spares.rpt; rm -f $(BUILD)/$*/spares_list.tsv; exit 1; }
	cat $(BUILD)/$*/reports/spares.rpt

check-spares: $(BUILD)/bfrm_lane_pair/reports/spares.rpt $(BUILD)/bfrm_top/reports/spares.rpt \
  $(DEEP_RESULT)/reports/spares.rpt \
  $(if $(TOP_ECO),$(TOP_RESULT)/reports/spares.rpt check-spares-change-faults)

# ----------------------------------------------------------------------------
# Spares of a changed top
# ----------------------------------------------------------------------------

# Against the release's plan and places, with the spares that the change
# list uses under their new names. With one spare's row taken out of the
# list, the check must fail on that spare.
ifneq ($(TOP_ECO),)
$(TOP_RESULT)/reports/spares.rpt $(TOP_RESULT)/spares_list.tsv: $(TOP_RESULT)/final.def \
    $(TOP_RESULT)/changes.tsv $(START_TOP)/spares.tsv $(START_TOP)/spares_placed.tsv \
    scripts/spares/check_spares.py
	@mkdir -p $(TOP_RESULT)/reports
	$(call spare_check_start,$<,$(TOP_RESULT)/reports/spares.rpt,$(TOP_RESULT)/spares_list.tsv,$(TOP_RESULT)/changes.tsv) \
	  > /dev/null || { cat $(TOP_RESULT)/reports/spares.rpt; rm -f $(TOP_RESULT)/spares_list.tsv; exit 1; }
	cat $(TOP_RESULT)/reports/spares.rpt

.PHONY: check-spares-change-faults
check-spares-change-faults: $(TOP_RESULT)/final.def $(TOP_RESULT)/changes.tsv \
    $(START_TOP)/spares.tsv scripts/spares/check_spares.py
	@mkdir -p $(SPARE_FAULTS)
	spare=$$(awk -F'\t' '$$1 == "use_spare" {print $$2; exit}' $(TOP_RESULT)/changes.tsv); \
	test -n "$$spare" || { echo "no spare in $(TOP_RESULT)/changes.tsv"; exit 1; }; \
	awk -F'\t' -v spare="$$spare" '!($$1 == "use_spare" && $$2 == spare)' $(TOP_RESULT)/changes.tsv \
	  > $(SPARE_FAULTS)/changes_unlisted.tsv; \
	$(call spare_check_start,$<,$(SPARE_FAULTS)/change_unlisted.rpt,,$(SPARE_FAULTS)/changes_unlisted.tsv) \
	  > /dev/null; status=$$?; \
	if [ $$status -ne 1 ]; then echo "spare check gave exit $$status with $$spare left out of the change list"; exit 1; fi; \
	grep -q "^FAIL  .*  $$spare  used without a change-list entry (" $(SPARE_FAULTS)/change_unlisted.rpt \
	  || { echo "spare check did not report $$spare as used without a change-list entry"; exit 1; }; \
	echo "check-spares-change-faults: with $$spare left out of the change list, the spare check fails on it, as it must"
endif

# ----------------------------------------------------------------------------
# Fault cases on the placed tops
# ----------------------------------------------------------------------------

# A spare removed, moved, resized, its output or an input on a net of the
# function, and an island moved far from its logic: each must fail, with
# exit status 1 and its reason, while the placed top itself passes. With
# the bound cut to 4 um, islands must serve too few registers within it.
# Both tops are broken so. On bfrm_top, a spare renamed and connected to a
# function net passes with a change list that uses it, and fails without
# that row, with a row for a spare that no island plans and with a row
# that gives it another name.
SPARE_CASES := removed:missing moved:moved resized:resized \
  output_connected:connected_to_function input_connected:connected_to_function

# $(call spare_faults,LEVEL,FOLDER)
define spare_faults
rm -rf $(2)
mkdir -p $(2)
$(call spare_check,$(1),$(BUILD)/$(1)/placed.def,$(2)/placed.rpt) > /dev/null \
  || { cat $(2)/placed.rpt; exit 1; }
python3 tests/cases/break_spares.py $(BUILD)/$(1)/placed.def $(2) > $(2)/cases.log
for case in $(SPARE_CASES); do \
  name=$${case%%:*}; reason=$$(echo $${case#*:} | tr _ ' '); \
  $(call spare_check,$(1),$(2)/$$name.def,$(2)/$$name.rpt) > /dev/null; \
  status=$$?; \
  if [ $$status -ne 1 ]; then echo "spare check gave exit $$status on case $$name of $(1)"; exit 1; fi; \
  grep -q "^FAIL  .*  $$reason (" $(2)/$$name.rpt \
    || { echo "spare check did not report '$$reason' on case $$name of $(1)"; exit 1; }; \
done
python3 scripts/spares/check_spares.py --def $(2)/island_far.def \
  --plan $(BUILD)/$(1)/spares.tsv --placed $(2)/spares_placed_far.tsv $(call spare_lefs,$(1)) \
  --report $(2)/island_far.rpt > /dev/null; test $$? -eq 1
grep -q "^FAIL  .*  -  beyond bound (" $(2)/island_far.rpt
python3 scripts/spares/check_spares.py --def $(BUILD)/$(1)/placed.def --plan $(BUILD)/$(1)/spares.tsv \
  --placed $(BUILD)/$(1)/spares_placed.tsv $(call spare_lefs,$(1)) --bound 4 \
  --report $(2)/bound_4.rpt > /dev/null; test $$? -eq 1
grep -q "^FAIL  .*  -  serves too few within the bound (" $(2)/bound_4.rpt
@echo "check-spares-faults: the spare check fails on a spare of $(1) removed, moved, resized or connected to the function, on an island far from its logic and on a bound of 4 um, as it must"
endef

check-spares-faults: $(foreach top,bfrm_top $(DEEP_TOP),$(BUILD)/$(top)/placed.def $(BUILD)/$(top)/spares.tsv) \
    scripts/spares/check_spares.py tests/cases/break_spares.py
	$(call spare_faults,bfrm_top,$(SPARE_FAULTS))
	$(call spare_check,bfrm_top,$(SPARE_FAULTS)/used_spare.def,$(SPARE_FAULTS)/used.rpt,$(SPARE_FAULTS)/used_list.tsv,$(SPARE_FAULTS)/changes_used.tsv) \
	  > /dev/null || { cat $(SPARE_FAULTS)/used.rpt; exit 1; }
	grep -q "^used  [a-z0-9_]*  *spare_[a-z0-9_]*_INV_0  *eco_case_" $(SPARE_FAULTS)/used.rpt
	grep -q "^# used by the change list .*, 1: " $(SPARE_FAULTS)/used_list.tsv
	for case in other:used_without_a_change-list_entry unknown:unknown_spare misnamed:used_spare_not_found; do \
	  name=$${case%%:*}; reason=$$(echo $${case#*:} | tr _ ' '); \
	  $(call spare_check,bfrm_top,$(SPARE_FAULTS)/used_spare.def,$(SPARE_FAULTS)/used_$$name.rpt,,$(SPARE_FAULTS)/changes_$$name.tsv) \
	    > /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "spare check gave exit $$status on change list $$name"; exit 1; fi; \
	  grep -q "^FAIL  .*  $$reason (" $(SPARE_FAULTS)/used_$$name.rpt \
	    || { echo "spare check did not report '$$reason' on change list $$name"; exit 1; }; \
	done
	@echo "check-spares-faults: a used spare passes under the name that the change list gives it, and fails without its row, on a spare that no island plans and under another name, as it must"
	$(call spare_faults,$(DEEP_TOP),$(DEEP_SPARE_FAULTS))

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
