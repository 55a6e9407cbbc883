# ============================================================================
# netlist.mk : scan shift, four-state and SLVT checks of final netlists
# ============================================================================

include tools/netlist_sim.mk

NETLIST_CHECKS  := $(BUILD)/checks_netlist
NETLIST_LEVELS  := bfrm_lane_pair bfrm_top bfrm_top_deep
NETLIST_TOOL    := python3 scripts/netlist/netlist_checks.py
SLVT_LIMIT      ?= 25

# Inputs of each level, which the fault cases replace. The top's are those
# of the routed top that TOP_RESULT selects.
NETLIST_bfrm_lane_pair ?= $(BUILD)/bfrm_lane_pair/final.v
NETLIST_bfrm_top       ?= $(TOP_RESULT)/final.v
NETLIST_bfrm_top_deep  ?= $(DEEP_RESULT)/final.v
CHAINS_bfrm_lane_pair  ?= $(BUILD)/bfrm_lane_pair/scan_chains.tsv
CHAINS_bfrm_top        ?= $(TOP_RESULT)/scan_chains.tsv
CHAINS_bfrm_top_deep   ?= $(DEEP_RESULT)/scan_chains.tsv

# The top's netlist instantiates the partition and the SRAMs
sim_netlists_bfrm_lane_pair = $(NETLIST_bfrm_lane_pair)
sim_netlists_bfrm_top       = $(NETLIST_bfrm_top) $(NETLIST_bfrm_lane_pair)
sim_netlists_bfrm_top_deep  = $(NETLIST_bfrm_top_deep) $(NETLIST_bfrm_lane_pair)
sim_macros_bfrm_lane_pair   =
sim_macros_bfrm_top         = sim/fakeregfile_64x64.sv
sim_macros_bfrm_top_deep    = sim/$(DEEP_SRAM).sv

scan_plan_bfrm_lane_pair = --partition-netlist $(NETLIST_bfrm_lane_pair) --partition-chains $(CHAINS_bfrm_lane_pair)
scan_plan_bfrm_top       = $(scan_plan_bfrm_lane_pair) --top-netlist $(NETLIST_bfrm_top) --top-chains $(CHAINS_bfrm_top)
scan_plan_bfrm_top_deep  = $(scan_plan_bfrm_lane_pair) --top-netlist $(NETLIST_bfrm_top_deep) --top-chains $(CHAINS_bfrm_top_deep)

# Benches of each level. The deep-deskew top has bfrm_top's ports, so its
# benches are bfrm_top's with the bench and the cell renamed.
NETLIST_BENCHES := $(NETLIST_CHECKS)/benches
scan_bench = $(if $(filter bfrm_top_deep,$(1)),$(NETLIST_BENCHES)/$(1)_$(2)_tb.sv,tb/scan/$(1)_$(2)_tb.sv)

$(NETLIST_BENCHES)/bfrm_top_deep_%_tb.sv: tb/scan/bfrm_top_%_tb.sv
	@mkdir -p $(@D)
	@sed -e 's/^module bfrm_top_$*_tb;/module bfrm_top_deep_$*_tb;/' \
	  -e 's/^  bfrm_top dut (/  bfrm_top_deep dut (/' $< > $@.new
	@test $$(grep -c -e '^module bfrm_top_deep_$*_tb;' -e '^  bfrm_top_deep dut (' $@.new) -eq 2 \
	  || { echo "$<: bench or cell name not found"; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

check-scan-shift-bfrm_top_deep: $(call scan_bench,bfrm_top_deep,scan)
check-four-state-bfrm_top_deep: $(call scan_bench,bfrm_top_deep,x)

# $(call netlist_sim_files,LEVEL,CHECK,FOLDER,BENCHES[,PLUSARG FILE])
netlist_sim_files = $(NETLIST_TOOL) sim-copy --level $(1) --check $(2) --out $(3) \
  $(addprefix --netlist ,$(sim_netlists_$(1))) $(addprefix --model ,$(SIM_CELL_MODELS)) \
  $(addprefix --bench ,$(sim_macros_$(1)) $(4)) \
  $(if $(5),$$(sed 's/^/--plusarg=/' $(5)))

.PHONY: check-netlist check-scan-shift check-four-state check-slvt check-netlist-faults

check-netlist: check-scan-shift check-four-state check-slvt

# ----------------------------------------------------------------------------
# Scan shift in mode shift
# ----------------------------------------------------------------------------

check-scan-shift: $(addprefix check-scan-shift-,$(NETLIST_LEVELS))

check-scan-shift-%: FORCE
	@rm -rf $(NETLIST_CHECKS)/scan_$* && mkdir -p $(NETLIST_CHECKS)/scan_$*
	@$(NETLIST_TOOL) scan-plan --level $* $(scan_plan_$*) \
	  --plusargs $(NETLIST_CHECKS)/scan_$*/chains.args
	@$(call netlist_sim_files,$*,check-scan-shift,$(NETLIST_CHECKS)/scan_$*,\
	  tb/scan/scan_shift_check.sv $(call scan_bench,$*,scan),$(NETLIST_CHECKS)/scan_$*/chains.args)
	@$(call sim_netlist,$(NETLIST_CHECKS)/scan_$*/files.f,$*_scan_tb,$(NETLIST_CHECKS)/scan_$*/sim.log); \
	  $(NETLIST_TOOL) scan-result --level $* --log $(NETLIST_CHECKS)/scan_$*/sim.log \
	  --problems $(NETLIST_CHECKS)/scan_$*/chains.problems --status $$?

# ----------------------------------------------------------------------------
# Control outputs known after reset, in mode func
# ----------------------------------------------------------------------------

check-four-state: $(addprefix check-four-state-,$(NETLIST_LEVELS))

check-four-state-%: FORCE
	@rm -rf $(NETLIST_CHECKS)/x_$* && mkdir -p $(NETLIST_CHECKS)/x_$*
	@$(call netlist_sim_files,$*,check-four-state,$(NETLIST_CHECKS)/x_$*,$(call scan_bench,$*,x))
	@$(call sim_netlist,$(NETLIST_CHECKS)/x_$*/files.f,$*_x_tb,$(NETLIST_CHECKS)/x_$*/sim.log); \
	  $(NETLIST_TOOL) four-state-result --level $* --log $(NETLIST_CHECKS)/x_$*/sim.log --status $$?

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-slvt: $(addprefix check-slvt-,$(NETLIST_LEVELS))

check-slvt-%: FORCE
	@$(NETLIST_TOOL) slvt --level $* --netlist $(NETLIST_$*) --limit $(SLVT_LIMIT)

# ----------------------------------------------------------------------------
# Each check seen to fail
# ----------------------------------------------------------------------------

# Partition netlists with one scan input cut and one control output on an
# undriven net, and an SLVT limit of 0%; the deep-deskew top's netlist with
# one scan input of its core chain cut, and an SLVT limit of 0%. Each run
# must end in its own FAIL line with the expected reason, not in some other
# error.
FAULTS       := $(NETLIST_CHECKS)/faults
NETLIST_MAKE ?= $(MAKE) --no-print-directory

# $(call expect_fail,NAME,MAKE ARGUMENTS,VERDICT,REASON)
expect_fail = $(NETLIST_MAKE) $(2) > $(FAULTS)/$(1).log 2>&1; \
  grep -v '^  u_' $(FAULTS)/$(1).log | tail -n 12; \
  if grep -q '^$(strip $(3)): FAIL' $(FAULTS)/$(1).log && grep -q '$(strip $(4))' $(FAULTS)/$(1).log; \
  then echo "$(1): failed as expected"; else echo "$(1): not found"; exit 1; fi

check-netlist-faults: FORCE
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@python3 scripts/netlist/break_netlist.py cut-scan-in --chains $(BUILD)/bfrm_lane_pair/scan_chains.tsv \
	  --chain 1 --position 600 $(BUILD)/bfrm_lane_pair/final.v $(FAULTS)/scan_in_cut/final.v
	@$(call expect_fail,scan_in_cut,check-scan-shift-bfrm_lane_pair \
	  NETLIST_bfrm_lane_pair=$(FAULTS)/scan_in_cut/final.v NETLIST_CHECKS=$(FAULTS),\
	  check-scan-shift bfrm_lane_pair,chains that do not shift: 1)
	@python3 scripts/netlist/break_netlist.py undriven-output --port lw_valid_0 \
	  $(BUILD)/bfrm_lane_pair/final.v $(FAULTS)/undriven_output/final.v
	@$(call expect_fail,undriven_output,check-four-state-bfrm_lane_pair \
	  NETLIST_bfrm_lane_pair=$(FAULTS)/undriven_output/final.v NETLIST_CHECKS=$(FAULTS),\
	  check-four-state bfrm_lane_pair,lw_valid_0 is unknown)
	@python3 scripts/netlist/break_netlist.py invert-scan-enable --chains $(BUILD)/bfrm_lane_pair/scan_chains.tsv \
	  --chain 2 --position 100 $(BUILD)/bfrm_lane_pair/final.v $(FAULTS)/scan_enable_inverted/final.v
	@$(call expect_fail,scan_enable_inverted,check-scan-shift-bfrm_lane_pair \
	  NETLIST_bfrm_lane_pair=$(FAULTS)/scan_enable_inverted/final.v NETLIST_CHECKS=$(FAULTS),\
	  check-scan-shift bfrm_lane_pair,is driven by scan_en inverted)
	@$(call expect_fail,slvt_limit_0,check-slvt-bfrm_lane_pair SLVT_LIMIT=0,\
	  check-slvt bfrm_lane_pair,limit 0%)
	@python3 scripts/netlist/break_netlist.py cut-scan-in --chains $(CHAINS_bfrm_top_deep) \
	  --chain 18 --position 100 $(NETLIST_bfrm_top_deep) $(FAULTS)/deep_scan_in_cut/final.v
	@$(call expect_fail,deep_scan_in_cut,check-scan-shift-bfrm_top_deep \
	  NETLIST_bfrm_top_deep=$(FAULTS)/deep_scan_in_cut/final.v NETLIST_CHECKS=$(FAULTS),\
	  check-scan-shift bfrm_top_deep,chains that do not shift: 1)
	@$(call expect_fail,deep_slvt_limit_0,check-slvt-bfrm_top_deep SLVT_LIMIT=0,\
	  check-slvt bfrm_top_deep,limit 0%)
	@echo "check-netlist-faults: PASS"
