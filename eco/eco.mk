# ============================================================================
# eco.mk : engineering change orders on the routed top
# ============================================================================

# The change applied to the routed top of release 1.0 (specification,
# section 15). Its RTL, bench and constraint changes are patches against the
# frozen sources, applied to a copy.
ECO          := b1_block
ECO_DIR      := eco/$(ECO)
ECO_BUILD    := $(BUILD)/eco/$(ECO)
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_FROZEN   := $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*/*.sdc))

.PHONY: eco-sources eco-synth eco-full-place

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(eval $(call stamp_rule,$(ECO_BUILD)/stamps/sources.sha,$(ECO_FROZEN) $(ECO_PATCHES),$(ECO)))

# ----------------------------------------------------------------------------
# Full flow from the changed RTL
# ----------------------------------------------------------------------------

# The top's own flow, run in a build folder of its own on the patched RTL
# and constraints. Its synthesized netlist is the reference of the ECO's
# equivalence proof; its placement is the comparison for the ECO's cost.
ECO_FULL      := $(ECO_BUILD)/full
ECO_FULL_MAKE  = $(MAKE) --no-print-directory BUILD=$(ECO_FULL) \
  bfrm_top_RTL="$(addprefix $(ECO_SRC)/,$(notdir $(sort $(wildcard rtl/*.sv))))" \
  bfrm_top_FLOW_SDC=$(ECO_SRC)/constraints/flow/bfrm_top.sdc \
  bfrm_top_SDC_FILES="$(addprefix $(ECO_SRC)/,$(sort $(wildcard constraints/*/bfrm_top*.sdc)))"

# The partition is not rebuilt: its folder in the full build is a link
$(ECO_FULL)/bfrm_lane_pair:
	mkdir -p $(ECO_FULL)
	ln -sfn $(abspath $(BUILD)/bfrm_lane_pair) $@

eco-synth: $(ECO_SRC)/applied | $(ECO_FULL)/bfrm_lane_pair
	$(ECO_FULL_MAKE) $(ECO_FULL)/bfrm_top/synth.v

eco-full-place: $(ECO_SRC)/applied | $(ECO_FULL)/bfrm_lane_pair
	$(ECO_FULL_MAKE) $(ECO_FULL)/bfrm_top/placed.def $(ECO_FULL)/bfrm_top/reports/timing_ss.rpt \
	  $(ECO_FULL)/bfrm_top/reports/timing_ff.rpt
