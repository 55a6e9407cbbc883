# ============================================================================
# b1_unit.mk : unit testbench of the B1 counter
# ============================================================================

include tools/unit_sim.mk

# The counter is driven at its own ports with frames of 2 to 16 words, so
# both count modes reach saturation in a few million cycles. The bench runs
# on the simulator and on Verilator, which the sign-off's bench check uses.
B1_UNIT       := $(BUILD)/b1_unit
B1_UNIT_BENCH := tb/bfrm_b1_tb.sv
B1_UNIT_RTL   := rtl/bfrm_b1.sv
B1_UNIT_SEED  ?= 1

.PHONY: b1-unit b1-unit-faults

# A run passes when its last lines are BENCH PASS and exit 0, with no
# BENCH FAIL before them
# $(call b1_unit_verdict,LOG)
b1_unit_verdict = test "$$(tail -n 1 $(1))" = "exit 0" && grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# $(call b1_unit_sim,FOLDER,RTL)
b1_unit_sim = rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(B1_UNIT_BENCH) $(2) > $(1)/files.f && \
  { timeout 120 $(call unit_sim,$(1)/files.f,bfrm_b1_tb,$(1)/cache,$(1)/run.log,+seed=$(B1_UNIT_SEED)); \
    echo "exit $$?" >> $(1)/run.log; }

# $(call b1_unit_verilator,FOLDER,RTL)
b1_unit_verilator = rm -rf $(1) && mkdir -p $(1) && \
  { verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bfrm_b1_tb \
      --Mdir $(1)/obj -j 4 -o unit $(B1_UNIT_BENCH) $(2) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; exit 1; }; } && \
  { timeout 120 $(1)/obj/unit +seed=$(B1_UNIT_SEED) > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log; }

b1-unit:
	@$(call b1_unit_sim,$(B1_UNIT)/sim,$(B1_UNIT_RTL))
	@grep -v '^-' $(B1_UNIT)/sim/run.log
	@$(call b1_unit_verdict,$(B1_UNIT)/sim/run.log)
	@$(call b1_unit_verilator,$(B1_UNIT)/verilator,$(B1_UNIT_RTL))
	@grep -v '^-' $(B1_UNIT)/verilator/run.log
	@$(call b1_unit_verdict,$(B1_UNIT)/verilator/run.log)
	@echo "b1-unit: PASS on both simulators"

# ----------------------------------------------------------------------------
# The unit bench seen to fail
# ----------------------------------------------------------------------------

# Counters that wrap in place of saturating, that ignore the block mode,
# that count one bit of the difference as the errored block, and that let a
# count under way pass a clear. Each run must end in BENCH FAIL with the
# expected reason.
B1_UNIT_FAULTS := $(B1_UNIT)/faults

B1_FAULT_no_saturation := s/errors <= 24.hFFFFFF;/errors <= {high_next, low_sum[11:0]};/
B1_FAULT_block_ignored := s/block_mode ? {3.d0, |difference} : bit_count/bit_count/
B1_FAULT_block_partial := s/, |difference}/, difference[0]}/
B1_FAULT_clear_passed  := s/sum_valid        <= 1.b0;/sum_valid        <= bit_errors_valid;/

# $(call b1_unit_expect_fail,NAME,REASON)
b1_unit_expect_fail = mkdir -p $(B1_UNIT_FAULTS)/$(1) && \
  sed -e '$(B1_FAULT_$(1))' $(B1_UNIT_RTL) > $(B1_UNIT_FAULTS)/$(1)/bfrm_b1.sv || exit 1; \
  if cmp -s $(B1_UNIT_RTL) $(B1_UNIT_FAULTS)/$(1)/bfrm_b1.sv; then echo "$(1): fault not applied"; exit 1; fi; \
  $(call b1_unit_sim,$(B1_UNIT_FAULTS)/$(1)/sim,$(B1_UNIT_FAULTS)/$(1)/bfrm_b1.sv); \
  grep -m 1 'BENCH FAIL' $(B1_UNIT_FAULTS)/$(1)/sim/run.log; \
  if [ "$$(tail -n 1 $(B1_UNIT_FAULTS)/$(1)/sim/run.log)" != "exit 0" ] \
      && grep -q 'BENCH FAIL.*$(2)' $(B1_UNIT_FAULTS)/$(1)/sim/run.log; \
  then echo "$(1): failed as expected"; \
  else echo "$(1): not found"; tail -n 20 $(B1_UNIT_FAULTS)/$(1)/sim/run.log; exit 1; fi

b1-unit-faults:
	@rm -rf $(B1_UNIT_FAULTS)
	@$(call b1_unit_expect_fail,no_saturation,into saturation)
	@$(call b1_unit_expect_fail,block_ignored,block count)
	@$(call b1_unit_expect_fail,block_partial,block count)
	@$(call b1_unit_expect_fail,clear_passed,clear)
	@echo "b1-unit-faults: PASS"
