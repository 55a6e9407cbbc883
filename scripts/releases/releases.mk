# ============================================================================
# releases.mk : released tops rebuilt from their own commits
# ============================================================================

# A release whose sources main no longer holds is rebuilt from a clone of
# its commit, by that commit's own make, into the clone's own build folder,
# since its scripts name build/, and proved to be the release by the
# hashes of its hand-off manifest. The top's sign-off takes release 1.4's
# routed top from here as the start of its frozen abstract, and an ECO can
# start from release 1.2 or 1.3, or from release 1.5, which main itself
# lays out.
RELEASES := $(BUILD)/releases

RELEASE_COMMIT.1.2 := 8dba27c470ce40468374329e0b110a025af2f5fc
RELEASE_COMMIT.1.3 := 4df75e410ab0b38efde23c76bff0dc9e42ef5d4f
RELEASE_COMMIT.1.4 := bedde6ce107e2be4b4869b0f418299e8fce47c15
RELEASE_COMMIT.1.5 := 2fb5ca0f6eecb3b44e413ab22e77d05a6e4238da

# Sources that make the release's layout, compared with its commit
RELEASE_FROZEN.1.0 := rtl constraints flow tools/synth.tcl design.json designs/bfrm_lane_pair.json tb
RELEASE_FROZEN.1.2 := $(RELEASE_FROZEN.1.0) tools/layout_hooks.tcl
RELEASE_FROZEN.1.3 := $(RELEASE_FROZEN.1.2) Makefile scripts/spares/plan_spares.py
RELEASE_FROZEN.1.4 := $(RELEASE_FROZEN.1.3) eco

# Folder of the routed top in the release's build, and the release's own
# make goals that lay it out, the partition's GDS first, which the top's
# GDS merges though no rule of theirs asks for it
RELEASE_TOP.1.2 := bfrm_top
RELEASE_TOP.1.3 := bfrm_top
RELEASE_TOP.1.4 := bfrm_top_lof_seen
RELEASE_TOP.1.5 := bfrm_top

release_top_files = build/bfrm_lane_pair/final.gds $(addprefix build/bfrm_top/,final.odb final.def final.v final.spef final.gds)
RELEASE_GOALS.1.2 = $(call release_top_files,1.2)
RELEASE_GOALS.1.3 = $(call release_top_files,1.3)
RELEASE_GOALS.1.4 = build/bfrm_lane_pair/final.gds eco build/bfrm_top_lof_seen/views/bfrm_top.lef

# Release 1.4's top is the start of the top's frozen abstract
FROZEN_RELEASE     := 1.4
FROZEN_RELEASE_TOP  = $(RELEASES)/$(FROZEN_RELEASE)/src/build/$(RELEASE_TOP.$(FROZEN_RELEASE))
RELEASE_LEF         = $(FROZEN_RELEASE_TOP)/views/bfrm_top.lef
RELEASE_DEF         = $(FROZEN_RELEASE_TOP)/final.def

.PHONY: release-tops frozen-start

# ----------------------------------------------------------------------------
# One release
# ----------------------------------------------------------------------------

# The release's make gets no flags of this one, so that a TOP_RESULT or ECO
# given here never reaches it. Its thread count is the one it was recorded
# with. checked.log holds the hash check of the last build.
# $(call release_rules,RELEASE)
define release_rules
$(RELEASES)/$(1)/src/Makefile:
	rm -rf $(RELEASES)/$(1)/src
	@mkdir -p $(RELEASES)/$(1)
	git clone --quiet --no-checkout $(CURDIR) $(RELEASES)/$(1)/src
	git -C $(RELEASES)/$(1)/src checkout --quiet --detach $(RELEASE_COMMIT.$(1))

$(RELEASES)/$(1)/checked.log: $(RELEASES)/$(1)/src/Makefile eco/release_$(subst .,_,$(1)).sha256 \
    eco/scripts/check_start.py FORCE
	test "$$$$(git -C $(RELEASES)/$(1)/src rev-parse HEAD)" = $(RELEASE_COMMIT.$(1))
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASES)/$(1)/src THREADS=6 $(RELEASE_GOALS.$(1)) \
	  > $(RELEASES)/$(1)/make.log 2>&1 || { tail -n 40 $(RELEASES)/$(1)/make.log; exit 1; }
	cd $(RELEASES)/$(1)/src && python3 $(CURDIR)/eco/scripts/check_start.py \
	  --commit $(RELEASE_COMMIT.$(1)) --hashes $(CURDIR)/eco/release_$(subst .,_,$(1)).sha256 \
	  --build build --frozen $(RELEASE_FROZEN.$(1)) > $$(abspath $$@).new \
	  || { cat $$(abspath $$@).new; rm -f $$(abspath $$@).new; exit 1; }
	mv -f $$@.new $$@
	cat $$@
endef

$(foreach release,1.2 1.3 1.4,$(eval $(call release_rules,$(release))))

release-tops: $(foreach release,1.2 1.3 1.4,$(RELEASES)/$(release)/checked.log)

frozen-start: $(RELEASES)/$(FROZEN_RELEASE)/checked.log

# ----------------------------------------------------------------------------
# The release that main lays out
# ----------------------------------------------------------------------------

# Main's flow lays out release 1.5's top from its own sources, which have
# since gained the deep-deskew configuration, so they differ from release
# 1.5's commit. Its top is held to the release's hand-off hashes alone.
RELEASES_HERE := 1.5

$(RELEASES)/1.5/checked.log: $(addprefix $(BUILD)/bfrm_top/,final.odb final.def final.v final.spef final.gds) \
    $(BUILD)/bfrm_lane_pair/final.def $(BUILD)/bfrm_lane_pair/final.v eco/release_1_5.sha256 \
    eco/scripts/check_start.py FORCE
	@mkdir -p $(@D)
	python3 eco/scripts/check_start.py --commit $(RELEASE_COMMIT.1.5) --hashes eco/release_1_5.sha256 \
	  --build $(BUILD) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	cat $@

# ----------------------------------------------------------------------------
# bfrm_top's netlist against release 1.5's
# ----------------------------------------------------------------------------

# Release 1.5's synthesized top from a clone of its commit, on main's
# partition abstract, which is release 1.5's (its hashes are checked in
# every build); then main's synthesized bfrm_top is proved equal to it, and
# a copy with one gate changed is seen to fail.
RELEASE_15_SYNTH := $(RELEASES)/1.5/src/build/bfrm_top/synth.v
RELEASE_15_EQUIV := $(BUILD)/release_1_5_equiv
RELEASE_15_MACRO_LIBS = $(abspath $(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair_ss.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

$(RELEASE_15_SYNTH): $(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair_ss.lib \
    $(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair_ff.lib $(BUILD)/bfrm_lane_pair/abstract/bfrm_lane_pair.lef
	rm -rf $(RELEASES)/1.5/src
	@mkdir -p $(RELEASES)/1.5
	git clone --quiet --no-checkout $(CURDIR) $(RELEASES)/1.5/src
	git -C $(RELEASES)/1.5/src checkout --quiet --detach $(RELEASE_COMMIT.1.5)
	mkdir -p $(RELEASES)/1.5/src/build/bfrm_lane_pair
	cp -r $(BUILD)/bfrm_lane_pair/abstract $(RELEASES)/1.5/src/build/bfrm_lane_pair/
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASES)/1.5/src THREADS=6 build/bfrm_top/synth.v \
	  > $(RELEASES)/1.5/synth.log 2>&1 || { tail -n 40 $(RELEASES)/1.5/synth.log; exit 1; }

.PHONY: release-1.5-equiv release-1.5-equiv-faults
release-1.5-equiv: $(RELEASE_15_SYNTH) $(BUILD)/bfrm_top/synth.v
	$(call netlist_equivalence,$(RELEASE_15_EQUIV)/pass,bfrm_top,$(RELEASE_15_SYNTH),$(BUILD)/bfrm_top/synth.v,$(RELEASE_15_MACRO_LIBS),$(bfrm_top_CLOCKS))
	test "$$(cat $(RELEASE_15_EQUIV)/pass/status)" = 0
	@if cmp -s $(RELEASE_15_SYNTH) $(BUILD)/bfrm_top/synth.v; then \
	  echo "bfrm_top's synthesized netlist is release 1.5's, byte for byte"; \
	else echo "bfrm_top's synthesized netlist differs in text from release 1.5's"; fi

release-1.5-equiv-faults: $(RELEASE_15_SYNTH) $(BUILD)/bfrm_top/synth.v
	@mkdir -p $(RELEASE_15_EQUIV)
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(BUILD)/bfrm_top/synth.v > $(RELEASE_15_EQUIV)/broken.v
	! cmp -s $(BUILD)/bfrm_top/synth.v $(RELEASE_15_EQUIV)/broken.v
	$(call netlist_equivalence,$(RELEASE_15_EQUIV)/fault,bfrm_top,$(RELEASE_15_SYNTH),$(RELEASE_15_EQUIV)/broken.v,$(RELEASE_15_MACRO_LIBS),$(bfrm_top_CLOCKS))
	test "$$(cat $(RELEASE_15_EQUIV)/fault/status)" != 0
	@echo "equivalence fails on bfrm_top's netlist with one gate changed, as it must"
