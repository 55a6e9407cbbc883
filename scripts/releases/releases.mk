# ============================================================================
# releases.mk : released tops rebuilt from their own commits
# ============================================================================

# A release whose sources main no longer holds is rebuilt from a clone of
# its commit, by that commit's own make, into the clone's own build folder,
# since its scripts name build/, and proved to be the release by the
# hashes of its hand-off manifest. The top's sign-off takes release 1.4's
# routed top from here as the start of its frozen abstract, and an ECO can
# start from release 1.2, 1.3 or 1.5, or from release 1.7, which main
# itself lays out.
RELEASES := $(BUILD)/releases

RELEASE_COMMIT.1.2 := 8dba27c470ce40468374329e0b110a025af2f5fc
RELEASE_COMMIT.1.3 := 4df75e410ab0b38efde23c76bff0dc9e42ef5d4f
RELEASE_COMMIT.1.4 := bedde6ce107e2be4b4869b0f418299e8fce47c15
RELEASE_COMMIT.1.5 := 2fb5ca0f6eecb3b44e413ab22e77d05a6e4238da
RELEASE_COMMIT.1.7 := 0d6b3c49d6a13b4ea43fd08b62f9eda5e4744ef7

# Sources that make the release's layout, compared with its commit
RELEASE_FROZEN.1.0 := rtl constraints flow tools/synth.tcl design.json designs/bfrm_lane_pair.json tb
RELEASE_FROZEN.1.2 := $(RELEASE_FROZEN.1.0) tools/layout_hooks.tcl
RELEASE_FROZEN.1.3 := $(RELEASE_FROZEN.1.2) Makefile scripts/spares/plan_spares.py
RELEASE_FROZEN.1.4 := $(RELEASE_FROZEN.1.3) eco
RELEASE_FROZEN.1.5 := $(RELEASE_FROZEN.1.4) tools/clock_hooks.tcl

# Folder of the routed top in the release's build, and the release's own
# make goals that lay it out, the partition's GDS first, which the top's
# GDS merges though no rule of theirs asks for it
RELEASE_TOP.1.2 := bfrm_top
RELEASE_TOP.1.3 := bfrm_top
RELEASE_TOP.1.4 := bfrm_top_lof_seen
RELEASE_TOP.1.5 := bfrm_top
RELEASE_TOP.1.7 := bfrm_top

release_top_files = build/bfrm_lane_pair/final.gds $(addprefix build/bfrm_top/,final.odb final.def final.v final.spef final.gds)
RELEASE_GOALS.1.2 = $(call release_top_files,1.2)
RELEASE_GOALS.1.3 = $(call release_top_files,1.3)
RELEASE_GOALS.1.4 = build/bfrm_lane_pair/final.gds eco build/bfrm_top_lof_seen/views/bfrm_top.lef
RELEASE_GOALS.1.5 = $(call release_top_files,1.5)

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

$(foreach release,1.2 1.3 1.4 1.5,$(eval $(call release_rules,$(release))))

release-tops: $(foreach release,1.2 1.3 1.4 1.5,$(RELEASES)/$(release)/checked.log)

frozen-start: $(RELEASES)/$(FROZEN_RELEASE)/checked.log

# ----------------------------------------------------------------------------
# The release that main lays out
# ----------------------------------------------------------------------------

# Main's flow lays out release 1.7's top from its own sources, which later
# commits change only in tests and records. Its top is held to the
# release's hand-off hashes alone.
RELEASES_HERE := 1.7

$(RELEASES)/1.7/checked.log: $(addprefix $(BUILD)/bfrm_top/,final.odb final.def final.v final.spef final.gds) \
    $(BUILD)/bfrm_lane_pair/final.def $(BUILD)/bfrm_lane_pair/final.v eco/release_1_7.sha256 \
    eco/scripts/check_start.py FORCE
	@mkdir -p $(@D)
	python3 eco/scripts/check_start.py --commit $(RELEASE_COMMIT.1.7) --hashes eco/release_1_7.sha256 \
	  --build $(BUILD) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	cat $@
