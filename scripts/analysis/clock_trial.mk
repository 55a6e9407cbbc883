# ============================================================================
# clock_trial.mk : trials of the deep top's SRAM clock branches
# ============================================================================

# make clock-trial TRIAL=NAME runs the clock tree and global routing steps
# on the deep top's placement with the settings of
# flow/bfrm_top_deep/trials/NAME.tcl on top of the level's, then measures
# the SRAM leads at SS and FF and the cells that hold repair added.
# Trials leave the level's own build alone.
TRIAL       ?= final
TRIAL_DIR   := $(BUILD)/trials/$(TRIAL)
TRIAL_LEVEL := bfrm_top_deep

trial_layout = mkdir -p $(TRIAL_DIR)/logs && \
  env LEVEL_SETTINGS=$(2) BUILD_DIR=$(TRIAL_DIR) FLOW_SDC=$($(TRIAL_LEVEL)_FLOW_SDC) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) CLOCK_HOOKS=$(CLOCK_HOOKS) STAGE_IN=$(TRIAL_DIR)/$(3) STAGE_OUT=$(TRIAL_DIR)/$(4) \
  $(LAYOUT) -exit -no_splash -threads 4 $(1) > $(TRIAL_DIR)/logs/$(5).log 2>&1 \
  || { tail -n 20 $(TRIAL_DIR)/logs/$(5).log; exit 1; }

.PHONY: clock-trial
clock-trial: $(BUILD)/$(TRIAL_LEVEL)/placed.odb flow/bfrm_top_deep/trials/$(TRIAL).tcl
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	cp $(BUILD)/$(TRIAL_LEVEL)/placed.odb $(TRIAL_DIR)/placed.odb
	printf 'source %s\nsource %s\n' $($(TRIAL_LEVEL)_SETTINGS) flow/bfrm_top_deep/trials/$(TRIAL).tcl \
	  > $(TRIAL_DIR)/settings.tcl
	for corner in ss ff; do \
	  printf 'source %s\nset repair_corners %s\n' $(TRIAL_DIR)/settings.tcl $$corner \
	    > $(TRIAL_DIR)/settings_$$corner.tcl; \
	done
	$(call trial_layout,flow/bfrm_top/cts.tcl,$(TRIAL_DIR)/settings.tcl,placed.odb,cts.odb,cts)
	$(call trial_layout,flow/bfrm_top/global_route.tcl,$(TRIAL_DIR)/settings.tcl,cts.odb,global_route.odb,global_route)
	$(call trial_layout,scripts/analysis/sram_leads.tcl,$(TRIAL_DIR)/settings_ss.tcl,global_route.odb,leads_ss.txt,leads_ss)
	$(call trial_layout,scripts/analysis/sram_leads.tcl,$(TRIAL_DIR)/settings_ff.tcl,global_route.odb,leads_ff.txt,leads_ff)
	$(call trial_layout,flow/scripts/report_inserted.tcl,$(TRIAL_DIR)/settings.tcl,global_route.odb,inserted.rpt,inserted)
	python3 scripts/analysis/clock_trial_summary.py --dir $(TRIAL_DIR) --name $(TRIAL) | tee $(TRIAL_DIR)/summary.txt
