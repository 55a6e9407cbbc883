# ============================================================================
# port_rules.mk : bench runs of the rules mended at the ports
# ============================================================================

# The runs lof_lowered, rowlen_change and loc_los (specification, section
# 15.6) stand in the top-level testbench beside the design description's
# twelve, which is as many as sign-off's bench check takes. Sign-off's
# coverage and mutants take them as a further bench of both tops; here
# they run on rtl/ over three seeds on both tops, the define BFRM_TOP_DEEP
# turning the bench to bfrm_top_deep, and each must fail on a copy of the
# RTL with its mend taken out.
PORT_RULES       := $(BUILD)/port_rules
PORT_RULE_RUNS   := lof_lowered rowlen_change loc_los
PORT_RULE_SEEDS  ?= 3
PORT_RULE_ARGS    = $(foreach run,$(PORT_RULE_RUNS),--plusargs +test=$(run))

.PHONY: port-rules port-rules-faults

# The deep top's design description with bfrm_top's bench in place of its own
PORT_RULES_DEEP := $(PORT_RULES)/bfrm_top_deep.json

$(PORT_RULES_DEEP): designs/bfrm_top_deep.json design.json scripts/regress/port_rules.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"].update(json.load(open("design.json"))["bench"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' designs/bfrm_top_deep.json $@

port-rules: $(PORT_RULES_DEEP)
	$(regress_run) --seeds $(PORT_RULE_SEEDS) --timeout $(REGRESS_TIMEOUT) \
	  --sim-limit-ns $(REGRESS_LIMIT_NS) --out $(PORT_RULES)/rtl $(PORT_RULE_ARGS)
	$(subst --design $(REGRESS_DESIGN),--design $(PORT_RULES_DEEP),$(regress_run)) --seeds $(PORT_RULE_SEEDS) \
	  --timeout $(REGRESS_TIMEOUT) --sim-limit-ns $(REGRESS_LIMIT_NS) --out $(PORT_RULES)/deep $(PORT_RULE_ARGS)

# ----------------------------------------------------------------------------
# Each run seen to fail with its mend taken out
# ----------------------------------------------------------------------------

# Each fault is one sed on one file of a copy of rtl/, and the named run
# must fail with the message given:
#   lof_equal      the run count is compared for equality, as before the mend
#   rowlen_kept    a lane in frame stays in frame when the length changes
#   los_restart    LOS is reset by the framer's reset, restart included
PORT_FAULT_FILE.lof_equal   := bfrm_lof.sv
PORT_FAULT_SED.lof_equal    := s/(count >= lof_time) \&\& !toggle/(count == lof_time)/
PORT_FAULT_RUN.lof_equal    := lof_lowered
PORT_FAULT_WHY.lof_equal    := lof_lowered: raising: dfct_lof still 0

PORT_FAULT_FILE.rowlen_kept := bfrm_lane_framer.sv
PORT_FAULT_SED.rowlen_kept  := s/if (in_frame \&\& frame_change)/if (in_frame \&\& frame_change \&\& !in_frame)/
PORT_FAULT_RUN.rowlen_kept  := rowlen_change
PORT_FAULT_WHY.rowlen_kept  := rowlen_change: lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 still in frame

PORT_FAULT_FILE.los_restart := bfrm_lane_side.sv
PORT_FAULT_SED.los_restart  := s/\.los_rst_n         (lane_reset_n)/.los_rst_n         (framer_reset_n)/
PORT_FAULT_RUN.los_restart  := loc_los
PORT_FAULT_WHY.los_restart  := loc_los: dfct_los[5] fell

# $(call port_rule_expect_fail,NAME)
port_rule_expect_fail = folder=$(PORT_RULES)/faults/$(1); \
  rm -rf $$folder && mkdir -p $$folder/rtl && cp rtl/*.sv $$folder/rtl/ && \
  sed -i -e '$(PORT_FAULT_SED.$(1))' $$folder/rtl/$(PORT_FAULT_FILE.$(1)) || exit 1; \
  if cmp -s rtl/$(PORT_FAULT_FILE.$(1)) $$folder/rtl/$(PORT_FAULT_FILE.$(1)); then \
    echo "$(1): fault not applied"; exit 1; fi; \
  python3 -c 'import json, sys; design = json.load(open("design.json")); \
    design["files"] = [name.replace("rtl/", sys.argv[1] + "/rtl/", 1) for name in design["files"]]; \
    json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $$folder || exit 1; \
  $(subst --design $(REGRESS_DESIGN),--design $$folder/design.json,$(regress_run)) --seeds 1 \
    --out $$folder/run --plusargs +test=$(PORT_FAULT_RUN.$(1)) > $$folder/run.log 2>&1; status=$$?; \
  grep -m 1 ' FAIL ' $$folder/run/summary.txt; \
  if [ $$status -eq 1 ] && grep ' FAIL ' $$folder/run/summary.txt | grep -qF '$(PORT_FAULT_WHY.$(1))'; \
  then echo "$(1): failed as expected"; \
  else echo "$(1): not found (runner exit $$status)"; tail -n 20 $$folder/run.log; exit 1; fi

port-rules-faults:
	@$(call port_rule_expect_fail,lof_equal)
	@$(call port_rule_expect_fail,rowlen_kept)
	@$(call port_rule_expect_fail,los_restart)
	@echo "port-rules-faults: PASS"
