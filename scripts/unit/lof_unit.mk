# ============================================================================
# lof_unit.mk : unit testbench of the latched LOF in the host interface
# ============================================================================

# The latched loss of frame, STICKY.LOF_SEEN (specification, section 15.4).
# The host interface is driven at its own ports, so sts_lof can be high for
# exactly one core cycle, which the top's ports cannot give. The bench runs
# on the RTL of rtl/, on the simulator and on Verilator.
LOF_UNIT       := $(BUILD)/lof_unit
LOF_UNIT_BENCH ?= tb/bfrm_host_lof_tb.sv
LOF_UNIT_RTL   := rtl
LOF_UNIT_TOP   := bfrm_host_lof_tb
LOF_UNIT_SEEDS ?= 1 2 3

.PHONY: lof-unit lof-unit-faults

# A run passes when it ends in exit 0 after BENCH PASS, with no BENCH FAIL
# $(call lof_unit_verdict,LOG)
lof_unit_verdict = test "$$(tail -n 1 $(1))" = "exit 0" && grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# $(call lof_unit_sim,FOLDER,RTL FOLDER,SEED)
lof_unit_sim = rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(LOF_UNIT_BENCH) $(2)/*.sv > $(1)/files.f && \
  { timeout 120 $(call unit_sim,$(1)/files.f,$(LOF_UNIT_TOP),$(1)/cache,$(1)/run.log,+seed=$(3)); \
    echo "exit $$?" >> $(1)/run.log; }

# $(call lof_unit_verilator,FOLDER,RTL FOLDER,SEED)
lof_unit_verilator = rm -rf $(1) && mkdir -p $(1) && \
  { verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(LOF_UNIT_TOP) \
      --Mdir $(1)/obj -j 4 -o unit $(LOF_UNIT_BENCH) $(2)/*.sv > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; exit 1; }; } && \
  { timeout 120 $(1)/obj/unit +seed=$(3) > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log; }

lof-unit:
	@for seed in $(LOF_UNIT_SEEDS); do \
	  $(call lof_unit_sim,$(LOF_UNIT)/sim_$$seed,$(LOF_UNIT_RTL),$$seed) || exit 1; \
	  grep -v -e '^-' -e 'warning:' $(LOF_UNIT)/sim_$$seed/run.log; \
	  $(call lof_unit_verdict,$(LOF_UNIT)/sim_$$seed/run.log) || exit 1; \
	done
	@$(call lof_unit_verilator,$(LOF_UNIT)/verilator,$(LOF_UNIT_RTL),1)
	@grep -v '^-' $(LOF_UNIT)/verilator/run.log
	@$(call lof_unit_verdict,$(LOF_UNIT)/verilator/run.log)
	@echo "lof-unit: PASS on both simulators"

# ----------------------------------------------------------------------------
# The unit bench seen to fail
# ----------------------------------------------------------------------------

# Each fault is one sed on one file of a copy of the RTL, and its
# run must end in BENCH FAIL with the reason given:
#   not_held           the core's LOF register follows sts_lof and drops a
#                      LOF that no snapshot takes in its cycle
#   clear_wins         a clear drops the LOF that a status copy brings in
#                      the same cycle
#   read_register      a STICKY read returns the register, not its next
#                      value, so a read right after a clear shows the old bit
#   core_reset_clears  LOF_SEEN is cleared while the core is in reset
LOF_UNIT_FAULTS := $(LOF_UNIT)/faults

LOF_FAULT_FILE.not_held          := bfrm_sts_core.sv
LOF_FAULT_SED.not_held           := s/lof_pend <= sts_lof || (lof_pend && !capture);/lof_pend <= sts_lof;/
LOF_FAULT_WHY.not_held           := 0 where 1 is due: a LOF of 1 core cycle

LOF_FAULT_FILE.clear_wins        := bfrm_regfile.sv
LOF_FAULT_SED.clear_wins         := s/= lof_seen_set ||/= (lof_seen_set \&\& !(write_sticky \&\& write_data[2])) ||/
LOF_FAULT_WHY.clear_wins         := no clear met a status copy

LOF_FAULT_FILE.read_register     := bfrm_regfile.sv
LOF_FAULT_SED.read_register      := s/{lof_seen_next, core_in_reset,/{lof_seen, core_in_reset,/
LOF_FAULT_WHY.read_register      := 1 where 0 is due: read right after a clear

LOF_FAULT_FILE.core_reset_clears := bfrm_regfile.sv
LOF_FAULT_SED.core_reset_clears  := s/lof_seen     <= lof_seen_next;/lof_seen     <= lof_seen_next \&\& !core_in_reset;/
LOF_FAULT_WHY.core_reset_clears  := 0 where 1 is due: a LOF before a core reset

# $(call lof_unit_expect_fail,NAME)
lof_unit_expect_fail = folder=$(LOF_UNIT_FAULTS)/$(1); \
  mkdir -p $$folder/rtl && cp $(LOF_UNIT_RTL)/*.sv $$folder/rtl/ && \
  sed -i -e '$(LOF_FAULT_SED.$(1))' $$folder/rtl/$(LOF_FAULT_FILE.$(1)) || exit 1; \
  if cmp -s $(LOF_UNIT_RTL)/$(LOF_FAULT_FILE.$(1)) $$folder/rtl/$(LOF_FAULT_FILE.$(1)); then \
    echo "$(1): fault not applied"; exit 1; fi; \
  $(call lof_unit_sim,$$folder/sim,$$folder/rtl,1); \
  grep -m 1 'BENCH FAIL' $$folder/sim/run.log; \
  if [ "$$(tail -n 1 $$folder/sim/run.log)" != "exit 0" ] \
      && grep -q 'BENCH FAIL.*$(LOF_FAULT_WHY.$(1))' $$folder/sim/run.log; \
  then echo "$(1): failed as expected"; \
  else echo "$(1): not found"; tail -n 20 $$folder/sim/run.log; exit 1; fi

lof-unit-faults:
	@rm -rf $(LOF_UNIT_FAULTS)
	@$(call lof_unit_expect_fail,not_held)
	@$(call lof_unit_expect_fail,clear_wins)
	@$(call lof_unit_expect_fail,read_register)
	@$(call lof_unit_expect_fail,core_reset_clears)
	@echo "lof-unit-faults: PASS"
