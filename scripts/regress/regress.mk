# ============================================================================
# regress.mk : seed regression of the top-level testbench
# ============================================================================

include tools/regress_sim.mk

SEEDS             ?= 20
REGRESS_JOBS      ?= 6
REGRESS_TIMEOUT   ?= 120
REGRESS_LIMIT_NS  ?= 1000000
REGRESS_ARGS      ?=
REGRESS_DESIGN    ?= design.json
REGRESS_DEEP      := designs/bfrm_top_deep.json

# Results of another design than design.json go to a folder named after it
REGRESS_OUT       ?= $(BUILD)/regress$(if $(filter design.json,$(REGRESS_DESIGN)),,_$(basename $(notdir $(REGRESS_DESIGN))))

# The kit's clock gate beside the design's sources, and from sim/ the
# model of each macro that the design names (its deskew SRAM)
REGRESS_MODELS    := sim/ICGx1_ASAP7_75t_R.sv

regress_run = python3 scripts/regress/run_regress.py --design $(REGRESS_DESIGN) \
  --models $(REGRESS_MODELS) --macro-models sim \
  --build-command '$(REGRESS_SIM_BUILD)' --run-command '$(REGRESS_SIM_RUN)' \
  --ticks-per-ns $(REGRESS_SIM_TICKS_PER_NS) --error-pattern '$(REGRESS_SIM_ERRORS)' \
  --end-pattern '$(REGRESS_SIM_END)' \
  --simulator-version '$(REGRESS_SIM_VERSION)' --jobs $(REGRESS_JOBS)

.PHONY: regress regress-deep regress-faults

# Every bench run of REGRESS_DESIGN with seeds 1 to SEEDS; not part of make test.
# REGRESS_ARGS="--only skew --seed-list 7" repeats one case. regress-deep
# runs the deep-deskew top's bench, with that design's defines.
regress-deep: REGRESS_DESIGN = $(REGRESS_DEEP)

regress regress-deep:
	$(regress_run) --seeds $(SEEDS) --timeout $(REGRESS_TIMEOUT) \
	  --sim-limit-ns $(REGRESS_LIMIT_NS) --out $(REGRESS_OUT) $(REGRESS_ARGS)

# ----------------------------------------------------------------------------
# The runner seen to fail
# ----------------------------------------------------------------------------

# A test name the bench does not know, a wall-time limit of 1 s on the
# longest run, and a simulated-time limit of 5 us on the workload. Each
# runner call must exit 1 with its one run failed for the expected reason.
REGRESS_FAULTS := $(BUILD)/regress_faults

# $(call regress_expect_fail,NAME,RUNNER ARGUMENTS,REASON)
regress_expect_fail = $(regress_run) --seeds 1 --out $(REGRESS_FAULTS)/$(1) $(2) \
    > $(REGRESS_FAULTS)/$(1).log 2>&1; status=$$?; \
  grep -A 2 '^-' $(REGRESS_FAULTS)/$(1)/summary.txt | head -n 2; \
  if [ $$status -eq 1 ] && grep -q 'REGRESS FAIL: 1 of 1 runs failed' $(REGRESS_FAULTS)/$(1)/summary.txt \
      && grep ' FAIL ' $(REGRESS_FAULTS)/$(1)/summary.txt | grep -qF '$(3)'; \
  then echo "$(1): failed as expected"; \
  else echo "$(1): not found (runner exit $$status)"; tail -n 20 $(REGRESS_FAULTS)/$(1).log; exit 1; fi

regress-faults:
	@rm -rf $(REGRESS_FAULTS) && mkdir -p $(REGRESS_FAULTS)
	@$(call regress_expect_fail,unknown_test,--plusargs +test=no_such_test,unknown test no_such_test)
	@$(call regress_expect_fail,wall_timeout,--plusargs +test=inservice --timeout 1,time-out after 1 s)
	@$(call regress_expect_fail,sim_limit,--plusargs +test=workload --sim-limit-ns 5000,no pass line)
	@echo "regress-faults: PASS"
