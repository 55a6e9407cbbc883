# ============================================================================
# lof_timer_unit.mk : unit testbench of the loss-of-frame timer
# ============================================================================

# The timer bfrm_lof is driven at its own ports, so line OOF can change in
# the very cycle that LOF does and LOF_TIME can be written at any point of
# a run (specification, section 15.6). The bench runs on the simulator
# over three seeds and on Verilator.
LOF_TIMER_UNIT       := $(BUILD)/lof_timer_unit
LOF_TIMER_UNIT_BENCH := tb/bfrm_lof_tb.sv
LOF_TIMER_UNIT_RTL   := rtl/bfrm_lof.sv
LOF_TIMER_UNIT_SEEDS ?= 1 2 3

.PHONY: lof-timer-unit lof-timer-unit-faults

# $(call lof_timer_unit_sim,FOLDER,RTL,SEED)
lof_timer_unit_sim = rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(LOF_TIMER_UNIT_BENCH) $(2) > $(1)/files.f && \
  { timeout 120 $(call unit_sim,$(1)/files.f,bfrm_lof_tb,$(1)/cache,$(1)/run.log,+seed=$(3)); \
    echo "exit $$?" >> $(1)/run.log; }

# $(call lof_timer_unit_verilator,FOLDER,RTL)
lof_timer_unit_verilator = rm -rf $(1) && mkdir -p $(1) && \
  { verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bfrm_lof_tb \
      --Mdir $(1)/obj -j 4 -o unit $(LOF_TIMER_UNIT_BENCH) $(2) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; exit 1; }; } && \
  { timeout 120 $(1)/obj/unit +seed=1 > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log; }

lof-timer-unit:
	@for seed in $(LOF_TIMER_UNIT_SEEDS); do \
	  $(call lof_timer_unit_sim,$(LOF_TIMER_UNIT)/sim_$$seed,$(LOF_TIMER_UNIT_RTL),$$seed) || exit 1; \
	  grep -v '^-' $(LOF_TIMER_UNIT)/sim_$$seed/run.log | tail -n 4; \
	  $(call b1_unit_verdict,$(LOF_TIMER_UNIT)/sim_$$seed/run.log) || exit 1; \
	done
	@$(call lof_timer_unit_verilator,$(LOF_TIMER_UNIT)/verilator,$(LOF_TIMER_UNIT_RTL))
	@grep -v '^-' $(LOF_TIMER_UNIT)/verilator/run.log | tail -n 4
	@$(call b1_unit_verdict,$(LOF_TIMER_UNIT)/verilator/run.log)
	@echo "lof-timer-unit: PASS on both simulators"

# ----------------------------------------------------------------------------
# The unit bench seen to fail
# ----------------------------------------------------------------------------

# A timer that compares its count for equality, which misses a time
# written below the run, and one that does not start a new run when LOF
# changes. Each run must end in BENCH FAIL with the expected reason.
LOF_TIMER_UNIT_FAULTS := $(LOF_TIMER_UNIT)/faults

LOF_TIMER_FAULT_equal_compare := s/(count >= lof_time) \&\& !toggle/(count == lof_time)/
LOF_TIMER_FAULT_no_restart    := s/(differ \&\& !toggle) ? count/differ ? count/; s/(count >= lof_time) \&\& !toggle/(count >= lof_time)/

# $(call lof_timer_unit_expect_fail,NAME,REASON)
lof_timer_unit_expect_fail = mkdir -p $(LOF_TIMER_UNIT_FAULTS)/$(1) && \
  sed -e '$(LOF_TIMER_FAULT_$(1))' $(LOF_TIMER_UNIT_RTL) > $(LOF_TIMER_UNIT_FAULTS)/$(1)/bfrm_lof.sv || exit 1; \
  if cmp -s $(LOF_TIMER_UNIT_RTL) $(LOF_TIMER_UNIT_FAULTS)/$(1)/bfrm_lof.sv; then echo "$(1): fault not applied"; exit 1; fi; \
  $(call lof_timer_unit_sim,$(LOF_TIMER_UNIT_FAULTS)/$(1)/sim,$(LOF_TIMER_UNIT_FAULTS)/$(1)/bfrm_lof.sv,1); \
  grep -m 1 'BENCH FAIL' $(LOF_TIMER_UNIT_FAULTS)/$(1)/sim/run.log; \
  if [ "$$(tail -n 1 $(LOF_TIMER_UNIT_FAULTS)/$(1)/sim/run.log)" != "exit 0" ] \
      && grep -q 'BENCH FAIL.*$(2)' $(LOF_TIMER_UNIT_FAULTS)/$(1)/sim/run.log; \
  then echo "$(1): failed as expected"; \
  else echo "$(1): not found"; tail -n 20 $(LOF_TIMER_UNIT_FAULTS)/$(1)/sim/run.log; exit 1; fi

lof-timer-unit-faults:
	@rm -rf $(LOF_TIMER_UNIT_FAULTS)
	@$(call lof_timer_unit_expect_fail,equal_compare,past lof_time)
	@$(call lof_timer_unit_expect_fail,no_restart,lof changed to 0 at run 1)
	@echo "lof-timer-unit-faults: PASS"
