# ============================================================================
# lef_release.mk : the top's abstract against a released abstract
# ============================================================================

# The released bfrm_top.lef and routed DEF to compare with. They stay empty
# unless the including Makefile or the command line sets them.
RELEASE_LEF        ?=
RELEASE_DEF        ?=
LEF_RELEASE_FAULTS := $(BUILD)/checks_lef_release

compare_lef = python3 scripts/handoff/compare_lef.py --macro bfrm_top --band-layer M7

# The faults are one M5 track along the top edge, one row of height and the
# second M7 band from the left, with sizes in um
LEF_RELEASE_MOVED_PIN   := pp_data[0]
LEF_RELEASE_TRACK       := 0.048
LEF_RELEASE_ROW         := 0.27
LEF_RELEASE_BAND        := 2
LEF_RELEASE_DROPPED_PIN := dfct_lof

.PHONY: check-lef-release check-lef-release-faults check-macros-release check-macros-release-faults

release_lef_given = \
  test -n "$(RELEASE_LEF)" || { echo "RELEASE_LEF is empty: give the released bfrm_top.lef, as in make RELEASE_LEF=FILE $@"; exit 1; }; \
  test -f "$(RELEASE_LEF)" || { echo "RELEASE_LEF $(RELEASE_LEF) does not exist"; exit 1; }

# A fault case passes when the comparison ends in exit 1 with the expected
# FAIL line. Exit 2 means the comparison could not run, so it does not count.
# $(call lef_release_fault,NAME,PATTERN)
lef_release_fault = \
  status=0; $(compare_lef) --new $(LEF_RELEASE_FAULTS)/$(1).lef --reference $(RELEASE_LEF) \
    --report $(LEF_RELEASE_FAULTS)/$(1).rpt || status=$$?; \
  test $$status -eq 1 || { echo "$(1): exit $$status, not 1"; exit 1; }; \
  grep '^FAIL  $(2)' $(LEF_RELEASE_FAULTS)/$(1).rpt || { cat $(LEF_RELEASE_FAULTS)/$(1).rpt; exit 1; }

# ----------------------------------------------------------------------------
# Abstract against the release
# ----------------------------------------------------------------------------

# The abstract is no prerequisite, so that this check never starts a layout.
# make handoff writes it.
check-lef-release:
	@$(release_lef_given)
	@test -f $(HANDOFF_VIEWS)/bfrm_top.lef || { echo "no $(HANDOFF_VIEWS)/bfrm_top.lef, run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; $(compare_lef) --new $(HANDOFF_VIEWS)/bfrm_top.lef --reference $(RELEASE_LEF) \
	  --report $(HANDOFF_CHECKS)/lef_release.rpt || status=$$?; \
	cat $(HANDOFF_CHECKS)/lef_release.rpt; exit $$status

# ----------------------------------------------------------------------------
# Fault cases on copies of the release
# ----------------------------------------------------------------------------

check-lef-release-faults:
	@$(release_lef_given)
	rm -rf $(LEF_RELEASE_FAULTS)
	mkdir -p $(LEF_RELEASE_FAULTS)
	$(compare_lef) --new $(RELEASE_LEF) --reference $(RELEASE_LEF) --report $(LEF_RELEASE_FAULTS)/same.rpt \
	  || { cat $(LEF_RELEASE_FAULTS)/same.rpt; exit 1; }
	grep '^compare-lef: PASS' $(LEF_RELEASE_FAULTS)/same.rpt
	python3 tests/cases/break_lef_release.py move $(RELEASE_LEF) $(LEF_RELEASE_FAULTS)/moved_pin.lef \
	  '$(LEF_RELEASE_MOVED_PIN)' $(LEF_RELEASE_TRACK)
	@$(call lef_release_fault,moved_pin,pin shapes  1 of [0-9]* pins differ: $(subst [,\[,$(LEF_RELEASE_MOVED_PIN)) new)
	python3 tests/cases/break_lef_release.py size $(RELEASE_LEF) $(LEF_RELEASE_FAULTS)/size.lef 0 $(LEF_RELEASE_ROW)
	@$(call lef_release_fault,size,SIZE  new)
	python3 tests/cases/break_lef_release.py close $(RELEASE_LEF) $(LEF_RELEASE_FAULTS)/closed_band.lef \
	  M7 $(LEF_RELEASE_BAND)
	@$(call lef_release_fault,closed_band,M7 band openings  .*closed or changed)
	python3 tests/cases/break_lef_release.py drop $(RELEASE_LEF) $(LEF_RELEASE_FAULTS)/dropped_pin.lef \
	  '$(LEF_RELEASE_DROPPED_PIN)'
	@$(call lef_release_fault,dropped_pin,pin set  .*missing $(LEF_RELEASE_DROPPED_PIN))
	@echo "check-lef-release-faults: the release passes against itself, and a moved pin, a changed size, a closed band and a missing pin each fail, as they must"

# ----------------------------------------------------------------------------
# Partition and SRAM places against the release
# ----------------------------------------------------------------------------

compare_macros = python3 scripts/handoff/compare_macros.py --master bfrm_lane_pair --master fakeregfile_64x64

check-macros-release: $(TOP_RESULT)/final.def scripts/handoff/compare_macros.py
	@test -f "$(RELEASE_DEF)" || { echo "RELEASE_DEF '$(RELEASE_DEF)' does not exist"; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; $(compare_macros) --new $< --reference $(RELEASE_DEF) > $(HANDOFF_CHECKS)/macros_release.rpt \
	  || status=$$?; cat $(HANDOFF_CHECKS)/macros_release.rpt; exit $$status

# One SRAM moved by one macro grid step must fail
check-macros-release-faults: scripts/handoff/compare_macros.py
	@test -f "$(RELEASE_DEF)" || { echo "RELEASE_DEF '$(RELEASE_DEF)' does not exist"; exit 1; }
	@mkdir -p $(LEF_RELEASE_FAULTS)
	$(compare_macros) --new $(RELEASE_DEF) --reference $(RELEASE_DEF) > $(LEF_RELEASE_FAULTS)/macros_same.rpt
	awk '$$2 == "u_dsk_ram_3.u_dsk_ram" && $$5 == "FIXED" { $$7 += 432 } { print }' \
	  $(RELEASE_DEF) > $(LEF_RELEASE_FAULTS)/macros_moved.def
	status=0; $(compare_macros) --new $(LEF_RELEASE_FAULTS)/macros_moved.def --reference $(RELEASE_DEF) \
	  > $(LEF_RELEASE_FAULTS)/macros_moved.rpt || status=$$?; test $$status -eq 1
	grep '^FAIL  u_dsk_ram_3.u_dsk_ram  new' $(LEF_RELEASE_FAULTS)/macros_moved.rpt
	@echo "check-macros-release-faults: the release passes against itself and an SRAM moved by 0.432 um fails, as it must"

# ----------------------------------------------------------------------------
# Reports of the hand-off folder
# ----------------------------------------------------------------------------

$(HANDOFF_CHECKS)/compare_lef.rpt: $(HANDOFF_VIEWS)/bfrm_top.lef scripts/handoff/compare_lef.py frozen-start FORCE
	@mkdir -p $(@D)
	$(compare_lef) --new $< --reference $(RELEASE_LEF) --report $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

$(HANDOFF_CHECKS)/compare_macros.rpt: $(TOP_RESULT)/final.def scripts/handoff/compare_macros.py frozen-start FORCE
	@mkdir -p $(@D)
	$(compare_macros) --new $< --reference $(RELEASE_DEF) > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@
