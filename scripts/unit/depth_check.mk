# ============================================================================
# depth_check.mk : elaboration checks of the deskew budget
# ============================================================================

# Both tops elaborate at their defaults, and each fails to elaborate with a
# depth below its budget's rows (specification, section 16.2): bfrm_top at
# 2,560 UI and 64 rows, bfrm_top_deep at 64 rows, where the 128x64 SRAM's
# depth also differs.
DEPTH_CHECK     := $(BUILD)/depth_check
DEPTH_CHECK_RTL  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  sim/ICGx1_ASAP7_75t_R.sv

depth_lint = verilator --lint-only -Wno-WIDTHEXPAND --top-module $(1) $(2) $(DEPTH_CHECK_RTL) $(3)

.PHONY: depth-check-faults
depth-check-faults:
	@mkdir -p $(DEPTH_CHECK)
	$(call depth_lint,bfrm_top,,sim/fakeregfile_64x64.sv) > $(DEPTH_CHECK)/top.log 2>&1 \
	  || { cat $(DEPTH_CHECK)/top.log; exit 1; }
	$(call depth_lint,bfrm_top_deep,-DBFRM_TOP_DEEP=1,sim/fakeregfile_128x64.sv) > $(DEPTH_CHECK)/deep.log 2>&1 \
	  || { cat $(DEPTH_CHECK)/deep.log; exit 1; }
	if $(call depth_lint,bfrm_top,-GSKEW_UI=2560,sim/fakeregfile_64x64.sv) > $(DEPTH_CHECK)/top_2560.log 2>&1; then \
	  echo "bfrm_top elaborated a 2,560 UI budget on 64 rows"; exit 1; fi
	grep -q 'holds fewer than the 88 rows of a 2560 UI skew budget' $(DEPTH_CHECK)/top_2560.log
	if $(call depth_lint,bfrm_top_deep,-DBFRM_TOP_DEEP=1 -GDEPTH=64,sim/fakeregfile_128x64.sv) \
	    > $(DEPTH_CHECK)/deep_64.log 2>&1; then \
	  echo "bfrm_top_deep elaborated 64 rows"; exit 1; fi
	grep -q 'holds fewer than the 88 rows' $(DEPTH_CHECK)/deep_64.log
	grep -q "differs from the selected SRAM's 128 rows" $(DEPTH_CHECK)/deep_64.log
	@echo "depth checks: both tops elaborate at their defaults and fail below their budgets' rows, as they must"
