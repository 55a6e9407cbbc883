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
  bfrm_top_RTL="$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))" \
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

# ----------------------------------------------------------------------------
# Unit testbench of the changed B1 counter
# ----------------------------------------------------------------------------

include $(ECO_DIR)/unit.mk

# ----------------------------------------------------------------------------
# ECO on the routed top of release 1.0
# ----------------------------------------------------------------------------

# Steps, each saving its database:
#   start    the top built from the frozen sources, checked to be release
#            1.0's layout by the hashes of its hand-off manifest
#   netlist  the change list: cells, nets and connections, scan and clock
#   place    new cells on free sites beside their nets, fillers give way
#   route    global and detailed routes of the changed nets alone
#   repair   sizing and buffers on the touched nets, their routes again
#   finish   fill of the gaps left, checks of the rows
E := bfrm_top_b1_block

RELEASE_1_0     := d4501f692c78de5b928fb349c959b17da1d51bc8
RELEASE_FROZEN  := rtl constraints flow tools/synth.tcl design.json designs/bfrm_lane_pair.json tb

$(E)_SETTINGS  := $(ECO_DIR)/settings.tcl
$(E)_FLOW_SDC  := $(ECO_SRC)/constraints/flow/bfrm_top.sdc
$(E)_SDC_FILES := $(addprefix $(ECO_SRC)/,$(sort $(wildcard constraints/*/bfrm_top*.sdc)))

# The layout reads the patched constraints, not the RTL or the bench
ECO_LAYOUT_SDC := $(ECO_DIR)/constraints.patch $(sort $(wildcard constraints/*/bfrm_top*.sdc))

eco_env = ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_CHANGES=$(BUILD)/$(E)/changes.tsv

$(BUILD)/$(E)/start.odb: $(BUILD)/bfrm_top/final.odb $(BUILD)/bfrm_top/final.v \
    $(BUILD)/bfrm_top/final.def $(BUILD)/bfrm_lane_pair/final.v $(BUILD)/bfrm_lane_pair/final.def \
    eco/release_1_0.sha256 eco/scripts/check_start.py
	@mkdir -p $(@D)/logs
	python3 eco/scripts/check_start.py --commit $(RELEASE_1_0) --hashes eco/release_1_0.sha256 \
	  --build $(BUILD) --frozen $(RELEASE_FROZEN) | tee $(@D)/logs/start.log
	cp $(BUILD)/bfrm_top/scan_chains.tsv $(@D)/scan_chains_start.tsv
	cp $(BUILD)/bfrm_top/final.odb $@

# $(call eco_step,SCRIPT,INPUT,OUTPUT[,MORE INPUTS])
define eco_step
$(BUILD)/$(E)/$(3): $(BUILD)/$(E)/$(2) $(BUILD)/$(E)/stamps/$(basename $(3)).sha | $(ECO_SRC)/applied
	$$(call run_layout,$(E),eco/scripts/$(1).tcl,$(BUILD)/$(E)/$(2),$$@,$(eco_env))

$(call stamp_rule,$(BUILD)/$(E)/stamps/$(basename $(3)).sha,eco/scripts/$(1).tcl flow/scripts/load.tcl \
  $(ECO_DIR)/settings.tcl flow/bfrm_top/settings.tcl $(ECO_DIR)/patch.tcl $(ECO_LAYOUT_SDC) $(4),$(layout_words))
endef

$(eval $(call eco_step,eco_netlist,start.odb,netlist.odb,eco/scripts/eco_netlist.tcl))
$(eval $(call eco_step,eco_place,netlist.odb,placed.odb,eco/scripts/eco_sites.tcl))
$(eval $(call eco_step,eco_route,placed.odb,routed.odb))
$(eval $(call eco_step,eco_repair,routed.odb,repaired.odb,eco/scripts/eco_sites.tcl flow/scripts/load_corners.tcl))
$(eval $(call eco_step,eco_finish,repaired.odb,final.odb))

# The netlist step writes the start's chain table with the new flops in it
$(BUILD)/$(E)/scan_chains.tsv $(BUILD)/$(E)/changes.tsv: $(BUILD)/$(E)/netlist.odb

# DEF, netlist, parasitics and GDS of the ECO's final database
$(BUILD)/$(E)/final.def $(BUILD)/$(E)/final.v: $(BUILD)/$(E)/final.odb flow/scripts/export.tcl
	$(call run_layout,$(E),flow/scripts/export.tcl,$<,$(BUILD)/$(E)/final.def)

$(BUILD)/$(E)/final.spef: $(BUILD)/$(E)/final.odb flow/scripts/extract.tcl
	$(call run_layout,$(E),flow/scripts/extract.tcl,$<,$@)

$(BUILD)/$(E)/final.gds: $(BUILD)/$(E)/final.def $(BUILD)/bfrm_top/stamps/gds.sha
	klayout -zz -r flow/bfrm_top/gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd technology_file=$(gds_technology) \
	  -rd lef_files="$(cell_lef_files) $(bfrm_top_MACRO_LEFS)" \
	  -rd cell_gds_files="$(cell_gds_files)" -rd macro_gds_files="$(bfrm_top_BLOCK_GDS)" \
	  -rd allow_empty="$(bfrm_top_EMPTY_CELLS)" > $(BUILD)/$(E)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(E)/logs/gds.log; exit 1; }
	tail -n 2 $(BUILD)/$(E)/logs/gds.log

.PHONY: eco eco-start eco-start-faults
eco-start: $(BUILD)/$(E)/start.odb
eco: $(BUILD)/$(E)/final.def $(BUILD)/$(E)/final.v $(BUILD)/$(E)/final.spef \
  $(BUILD)/$(E)/final.gds $(BUILD)/$(E)/scan_chains.tsv

# ----------------------------------------------------------------------------
# The start check seen to fail
# ----------------------------------------------------------------------------

# A commit that the history lacks, and a hash that differs from the file's
ECO_FAULTS := $(ECO_BUILD)/faults

eco-start-faults:
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)/build
	cp design.json $(ECO_FAULTS)/build/design.json
	sha256sum design.json | sed 's|design.json|design.json|' > $(ECO_FAULTS)/good.sha256
	sed 's/^./0/' $(ECO_FAULTS)/good.sha256 > $(ECO_FAULTS)/bad.sha256
	python3 eco/scripts/check_start.py --commit $(RELEASE_1_0) --hashes $(ECO_FAULTS)/good.sha256 \
	  --build $(ECO_FAULTS)/build --frozen $(RELEASE_FROZEN)
	! python3 eco/scripts/check_start.py --commit $(RELEASE_1_0) --hashes $(ECO_FAULTS)/bad.sha256 \
	  --build $(ECO_FAULTS)/build --frozen $(RELEASE_FROZEN) > $(ECO_FAULTS)/bad_hash.log
	grep -q "FAIL  .*design.json has sha256" $(ECO_FAULTS)/bad_hash.log
	! python3 eco/scripts/check_start.py --commit 0123456789abcdef0123456789abcdef01234567 \
	  --hashes $(ECO_FAULTS)/good.sha256 --build $(ECO_FAULTS)/build --frozen $(RELEASE_FROZEN) \
	  > $(ECO_FAULTS)/missing_commit.log
	grep -q "FAIL  release commit .* is not in this clone's history" $(ECO_FAULTS)/missing_commit.log
	@echo "eco-start-faults: the start check stops on a missing commit and a different hash"

# ----------------------------------------------------------------------------
# Pictures of the top with the ECO's cells marked
# ----------------------------------------------------------------------------

ECO_TABLES := $(BUILD)/$(E)/placed_cells.tsv $(BUILD)/$(E)/repair_cells.tsv

$(BUILD)/$(E)/eco.png $(BUILD)/$(E)/eco_zoom.png: $(BUILD)/$(E)/final.def \
    eco/scripts/eco_image.tcl $(ECO_DIR)/settings.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$($(E)_SETTINGS) BUILD_DIR=$(BUILD)/$(E) \
	  STAGE_IN=$< STAGE_OUT=$(BUILD)/$(E)/eco.png ECO_TABLES="$(ECO_TABLES)" \
	  openroad -gui -no_splash eco/scripts/eco_image.tcl > $(BUILD)/$(E)/logs/eco_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(E)/logs/eco_image.log; exit 1; }
	grep "^marked" $(BUILD)/$(E)/logs/eco_image.log

doc/images/bfrm_top_eco.png: $(BUILD)/$(E)/eco.png eco/scripts/mark_image.py
	python3 eco/scripts/mark_image.py --image $< --tables $(ECO_TABLES) \
	  --def $(BUILD)/$(E)/final.def --out $@

doc/images/bfrm_top_eco_zoom.png: $(BUILD)/$(E)/eco_zoom.png
	convert $< -resize 1200x $@

.PHONY: eco-pictures
eco-pictures: doc/images/bfrm_top_eco.png doc/images/bfrm_top_eco_zoom.png
