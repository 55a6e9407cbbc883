# ============================================================================
# timing.mk : flat timing, Gray bus and clock tree checks
# ============================================================================

TIMING_LEVELS   ?= bfrm_lane_pair bfrm_top
TIMING_THREADS  ?= 3
TIMING_OUT      := $(BUILD)/checks_timing

# Each timing session runs on one thread, so the thread count bounds the
# sessions that run side by side. The partition is read from $(BUILD), the
# top from TOP_RESULT with its constraints.
timing_check = python3 scripts/timing/check_timing.py $(1) --tool $(LAYOUT) \
  --platform $(PLATFORM_DIR) --threads $(TIMING_THREADS) --netlists $(BUILD) \
  --top-result $(TOP_RESULT) --top-constraints $(TOP_CONSTRAINTS) \
  $(if $(TOP_UNMATCHED),--allow-unmatched $(foreach name,$(TOP_UNMATCHED),'$(name)'))

# The deep-deskew top alone, into a folder of its own, since the partition
# is timed with the selected top
DEEP_TIMING_OUT := $(TIMING_OUT)/$(DEEP_TOP)

deep_timing_check = python3 scripts/timing/check_timing.py $(1) --tool $(LAYOUT) \
  --platform $(PLATFORM_DIR) --threads $(TIMING_THREADS) --netlists $(BUILD) \
  --top-result $(DEEP_RESULT) --top-constraints constraints --sram $(DEEP_SRAM) --levels $(DEEP_TOP)

.PHONY: check-flat-timing check-gray check-clocks check-views check-timing check-timing-faults

check-timing: check-flat-timing check-gray check-clocks check-views

# Both tops are checked, whatever the first one gives
check-flat-timing: $(TOP_SOURCES)
	status=0; \
	$(call timing_check,flat) --levels $(TIMING_LEVELS) --out $(TIMING_OUT) || status=1; \
	$(call deep_timing_check,flat) --out $(DEEP_TIMING_OUT) || status=1; \
	exit $$status

check-gray: $(TOP_SOURCES)
	status=0; \
	$(call timing_check,gray) --levels $(TIMING_LEVELS) --out $(TIMING_OUT) || status=1; \
	$(call deep_timing_check,gray) --out $(DEEP_TIMING_OUT) || status=1; \
	exit $$status

check-clocks: $(TOP_SOURCES)
	status=0; \
	$(call timing_check,clocks) --levels $(TIMING_LEVELS) --out $(TIMING_OUT) || status=1; \
	$(call deep_timing_check,clocks) --out $(DEEP_TIMING_OUT) || status=1; \
	exit $$status

# The top's worst flat paths timed again on the partition's views, which
# must not be kinder than flat timing
check-views: $(TOP_SOURCES)
	status=0; \
	$(call timing_check,views) --out $(TIMING_OUT) || status=1; \
	$(call deep_timing_check,views) --out $(DEEP_TIMING_OUT) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Each check seen to fail
# ----------------------------------------------------------------------------

# On the partition, with one limit tightened below its measured figure, with
# a netlist whose pointer bit drives a long buffer chain, with a SPEF that
# lacks one routed net, and with no inputs; on the top, with the views
# allowed no path at all; on the deep-deskew top, with the core clock's
# skew limit cut to 1 ps and the views allowed no path. Every run must fail
# for this target to pass.
TIMING_FAULTS := $(TIMING_OUT)/faults

check-timing-faults: $(TOP_SOURCES)
	rm -rf $(TIMING_FAULTS)
	mkdir -p $(TIMING_FAULTS)/empty $(TIMING_FAULTS)/long_wire/bfrm_lane_pair
	python3 tests/cases/lengthen_gray_bit.py $(BUILD)/bfrm_lane_pair/final.v \
	  $(TIMING_FAULTS)/long_wire/bfrm_lane_pair/final.v
	cp $(BUILD)/bfrm_lane_pair/final.spef $(TIMING_FAULTS)/long_wire/bfrm_lane_pair/
	mkdir -p $(TIMING_FAULTS)/dropped_net/bfrm_lane_pair
	python3 tests/cases/drop_spef_net.py $(BUILD)/bfrm_lane_pair/final.spef \
	  $(TIMING_FAULTS)/dropped_net/bfrm_lane_pair/final.spef
	cp $(BUILD)/bfrm_lane_pair/final.v $(BUILD)/bfrm_lane_pair/final.def \
	  $(TIMING_FAULTS)/dropped_net/bfrm_lane_pair/
	! $(call timing_check,flat) --levels bfrm_lane_pair --out $(TIMING_FAULTS)/flat --min-slack 1000
	! $(call timing_check,flat) --levels bfrm_lane_pair --out $(TIMING_FAULTS)/flat_dropped_net \
	  --netlists $(TIMING_FAULTS)/dropped_net
	! $(call timing_check,gray) --levels bfrm_lane_pair --out $(TIMING_FAULTS)/gray --spread-limit 20
	! $(call timing_check,gray) --levels bfrm_lane_pair --out $(TIMING_FAULTS)/gray_long_wire \
	  --netlists $(TIMING_FAULTS)/long_wire
	! $(call timing_check,clocks) --levels bfrm_lane_pair --out $(TIMING_FAULTS)/clocks --lane-skew-limit 2
	! $(call timing_check,clocks) --levels bfrm_lane_pair --out $(TIMING_FAULTS)/missing \
	  --netlists $(TIMING_FAULTS)/empty
	! $(call timing_check,views) --out $(TIMING_FAULTS)/views --view-tolerance -1000
	! $(call deep_timing_check,clocks) --out $(TIMING_FAULTS)/deep_clocks --skew-limit 1
	grep -q "^all core_clk sinks .*FAIL" $(TIMING_FAULTS)/deep_clocks/clocks_summary.txt
	! $(call deep_timing_check,views) --out $(TIMING_FAULTS)/deep_views --view-tolerance -1000
	grep -q "VIEW KINDER" $(TIMING_FAULTS)/deep_views/views_summary.txt
	@echo "check-timing-faults: every check failed on its bad input"
