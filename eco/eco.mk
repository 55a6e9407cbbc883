# ============================================================================
# eco.mk : engineering change orders on the routed top
# ============================================================================

# A change is a folder eco/NAME with its change list (patch.tcl), its
# settings and any RTL, bench and constraint patches against the frozen
# sources, which make applies to a copy, beside its own sign-off
# configuration signoff/bfrm_top_NAME.toml. It defaults to the change of
# the selected top (TOP_RESULT); with ECO= set empty, make eco builds and
# checks the start alone.
ECO          ?= $(TOP_ECO)
ECO_DIR      := eco/$(ECO)
ECO_BUILD    := $(BUILD)/eco/$(or $(ECO),start)
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(if $(ECO),$(sort $(wildcard $(ECO_DIR)/*.patch)))
ECO_FROZEN   := $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*/*.sdc))

# ----------------------------------------------------------------------------
# Releases an ECO can start from
# ----------------------------------------------------------------------------

# A start is the routed top of a release, proved to be that release by its
# commit and the hashes of its hand-off manifest. Releases 1.2, 1.3 and
# 1.5 are rebuilt from clones of their commits (releases.mk), and release
# 1.7 is the top that main's flow lays out. Releases 1.1 and 1.4 were
# themselves ECOs, so they are rebuilt from their own commits and are no
# start here.
# Release 1.0 starts only from a checkout of its own commit. The check runs
# on every call, and the start is copied only when it differs, so that a
# change is laid out again only when its inputs do.
ECO_RELEASES   := 1.2 1.3 1.5 1.7
ECO_RELEASE    ?= 1.7

ifeq ($(filter $(ECO_RELEASE),$(ECO_RELEASES)),)
$(error ECO_RELEASE=$(ECO_RELEASE) names no release that an ECO can start from ($(ECO_RELEASES)))
endif

START_HERE        := $(filter $(ECO_RELEASE),$(RELEASES_HERE))
START_BUILD       := $(if $(START_HERE),$(BUILD),$(RELEASES)/$(ECO_RELEASE)/src/build)
START_TOP         := $(START_BUILD)/$(RELEASE_TOP.$(ECO_RELEASE))
START_CHECK       := $(RELEASES)/$(ECO_RELEASE)/checked.log
START_CONSTRAINTS := $(if $(START_HERE),constraints,$(RELEASES)/$(ECO_RELEASE)/src/constraints)

# A change is made on the start's own sources and partition, which the
# release's clone holds where main's differ
START_SOURCES     := $(if $(START_HERE),.,$(RELEASES)/$(ECO_RELEASE)/src)

.PHONY: eco eco-start eco-start-faults eco-sources eco-synth eco-full-place eco-pictures eco-paths

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

START := $(BUILD)/eco/start

$(START)/start.odb: $(START_CHECK)
	@mkdir -p $(@D)/logs
	cp $(START_CHECK) $(@D)/logs/start.log
	cmp -s $(START_TOP)/scan_chains.tsv $(@D)/scan_chains_start.tsv \
	  || cp $(START_TOP)/scan_chains.tsv $(@D)/scan_chains_start.tsv
	cmp -s $(START_TOP)/final.odb $@ || cp $(START_TOP)/final.odb $@

eco-start: $(START)/start.odb

# The release's files come with its check; main's own top has its rules
ifeq ($(START_HERE),)
$(addprefix $(START_TOP)/,final.odb final.spef final.gds spares.tsv spares_placed.tsv): $(START_CHECK) ;
endif

# ----------------------------------------------------------------------------
# The start check seen to fail
# ----------------------------------------------------------------------------

# A commit that the history lacks, and a hash that differs from the file's.
# The fault runs name the checkout's own commit and hold design.json alone
# to it, so that they serve in a working tree with other changes.
ECO_FAULTS := $(BUILD)/eco/faults

eco-start-faults:
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)/build
	cp design.json $(ECO_FAULTS)/build/design.json
	sha256sum design.json | sed 's|design.json|design.json|' > $(ECO_FAULTS)/good.sha256
	sed 's/^./0/' $(ECO_FAULTS)/good.sha256 > $(ECO_FAULTS)/bad.sha256
	python3 eco/scripts/check_start.py --commit HEAD --hashes $(ECO_FAULTS)/good.sha256 \
	  --build $(ECO_FAULTS)/build --frozen design.json
	! python3 eco/scripts/check_start.py --commit HEAD --hashes $(ECO_FAULTS)/bad.sha256 \
	  --build $(ECO_FAULTS)/build --frozen design.json > $(ECO_FAULTS)/bad_hash.log
	grep -q "FAIL  .*design.json has sha256" $(ECO_FAULTS)/bad_hash.log
	! python3 eco/scripts/check_start.py --commit 0123456789abcdef0123456789abcdef01234567 \
	  --hashes $(ECO_FAULTS)/good.sha256 --build $(ECO_FAULTS)/build --frozen design.json \
	  > $(ECO_FAULTS)/missing_commit.log
	grep -q "FAIL  release commit .* is not in this clone's history" $(ECO_FAULTS)/missing_commit.log
	@echo "eco-start-faults: the start check stops on a missing commit and a different hash"

ifeq ($(ECO),)

# ----------------------------------------------------------------------------
# No change named
# ----------------------------------------------------------------------------

eco: eco-start
	@echo "eco: start checked against release $(ECO_RELEASE); name a change with ECO=NAME"

eco-sources eco-synth eco-full-place eco-pictures eco-paths:
	@echo "$@: no change named; use ECO=NAME with a folder eco/NAME"

else

ifeq ($(wildcard $(ECO_DIR)/patch.tcl),)
$(error ECO=$(ECO): $(ECO_DIR)/patch.tcl is missing)
endif

# A change made in metal alone sets ECO_KIND := metal in its own eco.mk
ECO_KIND := cells
-include $(ECO_DIR)/eco.mk

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/sources.sha $(if $(START_HERE),,$(START_CHECK))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(START_SOURCES)/,rtl tb constraints) $(ECO_SRC)/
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
	ln -sfn $(abspath $(START_BUILD)/bfrm_lane_pair) $@

eco-synth: $(ECO_SRC)/applied | $(ECO_FULL)/bfrm_lane_pair
	$(ECO_FULL_MAKE) $(ECO_FULL)/bfrm_top/synth.v

eco-full-place: $(ECO_SRC)/applied | $(ECO_FULL)/bfrm_lane_pair
	$(ECO_FULL_MAKE) $(ECO_FULL)/bfrm_top/placed.def $(ECO_FULL)/bfrm_top/reports/timing_ss.rpt \
	  $(ECO_FULL)/bfrm_top/reports/timing_ff.rpt

# ----------------------------------------------------------------------------
# ECO on the routed top of the named release
# ----------------------------------------------------------------------------

# Steps, each saving its database:
#   start    the top built from the frozen sources, checked to be the
#            release's layout by the hashes of its hand-off manifest
#   netlist  the change list: cells or spares, nets and connections, scan
#            and clock
#   place    new cells on free sites beside their nets, fillers give way
#   route    global and detailed routes of the changed nets alone
#   repair   sizing and buffers on the touched nets, their routes again
#   finish   fill of the gaps left, checks of the rows
# A metal-only change has no place or repair step, and its finish checks
# that every cell and filler of the start is where it was.
E := bfrm_top_$(ECO)

$(E)_SETTINGS  := $(ECO_DIR)/settings.tcl
$(E)_FLOW_SDC  := $(ECO_SRC)/constraints/flow/bfrm_top.sdc
$(E)_SDC_FILES := $(addprefix $(ECO_SRC)/,$(sort $(wildcard constraints/*/bfrm_top*.sdc)))

# The layout reads the patched constraints, not the RTL or the bench
ECO_LAYOUT_SDC := $(wildcard $(ECO_DIR)/constraints.patch) $(sort $(wildcard constraints/*/bfrm_top*.sdc))

eco_env = ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_CHANGES=$(BUILD)/$(E)/changes.tsv

$(BUILD)/$(E)/start.odb: $(START)/start.odb
	@mkdir -p $(@D)
	cp $(START)/scan_chains_start.tsv $(@D)/scan_chains_start.tsv
	cp $< $@

# $(call eco_step,SCRIPT,INPUT,OUTPUT[,MORE INPUTS])
define eco_step
$(BUILD)/$(E)/$(3): $(BUILD)/$(E)/$(2) $(BUILD)/$(E)/stamps/$(basename $(3)).sha | $(ECO_SRC)/applied
	$$(call run_layout,$(E),eco/scripts/$(1).tcl,$(BUILD)/$(E)/$(2),$$@,$(eco_env))

$(call stamp_rule,$(BUILD)/$(E)/stamps/$(basename $(3)).sha,eco/scripts/$(1).tcl flow/scripts/load.tcl \
  $(ECO_DIR)/settings.tcl flow/bfrm_top/settings.tcl $(ECO_DIR)/patch.tcl $(ECO_LAYOUT_SDC) $(4),$(layout_words))
endef

$(eval $(call eco_step,eco_netlist,start.odb,netlist.odb,eco/scripts/eco_netlist.tcl))
ifeq ($(ECO_KIND),metal)
$(eval $(call eco_step,eco_route,netlist.odb,routed.odb))
$(eval $(call eco_step,eco_metal_finish,routed.odb,final.odb))
else
$(eval $(call eco_step,eco_place,netlist.odb,placed.odb,eco/scripts/eco_sites.tcl))
$(eval $(call eco_step,eco_route,placed.odb,routed.odb))
$(eval $(call eco_step,eco_repair,routed.odb,repaired.odb,eco/scripts/eco_sites.tcl flow/scripts/load_corners.tcl))
$(eval $(call eco_step,eco_finish,repaired.odb,final.odb))
endif

# The netlist step writes the start's chain table with the new flops in it
$(BUILD)/$(E)/scan_chains.tsv $(BUILD)/$(E)/changes.tsv $(BUILD)/$(E)/used_spares.tsv: $(BUILD)/$(E)/netlist.odb

$(call stamp_rule,$(BUILD)/$(E)/stamps/gds.sha,flow/bfrm_top/gds.py,$(cell_lef_files) $(cell_gds_files) $(gds_technology))

# DEF, netlist, parasitics and GDS of the ECO's final database
$(BUILD)/$(E)/final.def $(BUILD)/$(E)/final.v: $(BUILD)/$(E)/final.odb flow/scripts/export.tcl
	$(call run_layout,$(E),flow/scripts/export.tcl,$<,$(BUILD)/$(E)/final.def)

$(BUILD)/$(E)/final.spef: $(BUILD)/$(E)/final.odb flow/scripts/extract.tcl
	$(call run_layout,$(E),flow/scripts/extract.tcl,$<,$@)

$(BUILD)/$(E)/final.gds: $(BUILD)/$(E)/final.def $(BUILD)/$(E)/stamps/gds.sha
	klayout -zz -r flow/bfrm_top/gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd technology_file=$(gds_technology) \
	  -rd lef_files="$(cell_lef_files) $(bfrm_top_MACRO_LEFS)" \
	  -rd cell_gds_files="$(cell_gds_files)" -rd macro_gds_files="$(bfrm_top_BLOCK_GDS)" \
	  -rd allow_empty="$(bfrm_top_EMPTY_CELLS)" > $(BUILD)/$(E)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(E)/logs/gds.log; exit 1; }
	tail -n 2 $(BUILD)/$(E)/logs/gds.log

eco: $(BUILD)/$(E)/final.def $(BUILD)/$(E)/final.v $(BUILD)/$(E)/final.spef \
  $(BUILD)/$(E)/final.gds $(BUILD)/$(E)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Slack at the change's endpoints, before and after
# ----------------------------------------------------------------------------

# The start is timed on the release's own constraints and the change on
# its patched ones, one corner a session
ECO_PATH_LISTS := $(ECO_DIR)/endpoints.txt $(ECO_DIR)/clock_pins.txt
eco_path_env    = ECO_ENDPOINTS=$(ECO_DIR)/endpoints.txt ECO_CLOCK_PINS=$(ECO_DIR)/clock_pins.txt CORNER=$(1)

$(BUILD)/$(E)/reports/changed_paths_final_%.rpt: $(BUILD)/$(E)/final.odb $(BUILD)/$(E)/final.spef \
    eco/scripts/changed_paths.tcl $(ECO_PATH_LISTS)
	@mkdir -p $(@D)
	$(call run_layout,$(E),eco/scripts/changed_paths.tcl,$<,$@,$(call eco_path_env,$*))

$(BUILD)/$(E)/reports/changed_paths_start_%.rpt: $(START_TOP)/final.odb $(START_TOP)/final.spef \
    eco/scripts/changed_paths.tcl $(ECO_PATH_LISTS)
	@mkdir -p $(@D)
	$(call run_layout,$(E),eco/scripts/changed_paths.tcl,$<,$@,$(call eco_path_env,$*) FLOW_SDC=$(START_CONSTRAINTS)/flow/bfrm_top.sdc)

eco-paths: $(foreach stage,start final,$(foreach corner,ss ff,$(BUILD)/$(E)/reports/changed_paths_$(stage)_$(corner).rpt))

# ----------------------------------------------------------------------------
# Pictures of the top with the ECO's cells marked
# ----------------------------------------------------------------------------

ifeq ($(ECO_KIND),metal)
ECO_TABLES := $(BUILD)/$(E)/used_spares.tsv
else
ECO_TABLES := $(BUILD)/$(E)/placed_cells.tsv $(BUILD)/$(E)/repair_cells.tsv
endif

$(BUILD)/$(E)/eco.png $(BUILD)/$(E)/eco_zoom.png: $(BUILD)/$(E)/final.def \
    eco/scripts/eco_image.tcl $(ECO_DIR)/settings.tcl
	env QT_QPA_PLATFORM=offscreen LEVEL_SETTINGS=$($(E)_SETTINGS) BUILD_DIR=$(BUILD)/$(E) \
	  STAGE_IN=$< STAGE_OUT=$(BUILD)/$(E)/eco.png ECO_TABLES="$(ECO_TABLES)" \
	  openroad -gui -no_splash eco/scripts/eco_image.tcl > $(BUILD)/$(E)/logs/eco_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(E)/logs/eco_image.log; exit 1; }
	grep "^marked" $(BUILD)/$(E)/logs/eco_image.log

doc/images/bfrm_top_$(ECO).png: $(BUILD)/$(E)/eco.png eco/scripts/mark_image.py
	python3 eco/scripts/mark_image.py --image $< --tables $(ECO_TABLES) \
	  --def $(BUILD)/$(E)/final.def --out $@

doc/images/bfrm_top_$(ECO)_zoom.png: $(BUILD)/$(E)/eco_zoom.png
	convert $< -resize 1200x $@

eco-pictures: doc/images/bfrm_top_$(ECO).png doc/images/bfrm_top_$(ECO)_zoom.png

endif

# Mask layers of a changed top against the release
include eco/layers.mk
