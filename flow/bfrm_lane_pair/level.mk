# ============================================================================
# level.mk : make settings of the lane-pair partition
# ============================================================================

LEVELS         += bfrm_lane_pair
PARTITIONS     += bfrm_lane_pair
ROUTED_LEVELS  += bfrm_lane_pair
CI_LEVELS      += bfrm_lane_pair

L := bfrm_lane_pair

$(L)_TOP        := bfrm_lane_pair
$(L)_RTL        := $(sort $(wildcard rtl/bfrm_lane_*.sv rtl/bfrm_eb_*.sv)) \
                   rtl/bfrm_bit_align.sv rtl/bfrm_clk_loss.sv \
                   rtl/bfrm_sync2.sv rtl/bfrm_rst_sync.sv rtl/bfrm_clk_gate.sv
$(L)_RESETS     := core_rst_n lane_rst_n_0 lane_rst_n_1
$(L)_PARAMETERS ?=
$(L)_SETTINGS   := flow/$(L)/settings.tcl
$(L)_FLOW_SDC   := constraints/flow/$(L).sdc
$(L)_VIEW_SDC   := constraints/views/$(L).sdc
$(L)_SDC_FILES  := $(sort $(wildcard constraints/*/$(L)*.sdc))
$(L)_CLOCKS     := core_clk lane_clk_0 lane_clk_1
$(L)_FLOORPLAN_FILES := flow/$(L)/pin_places.tsv

# Spare flops on the lane clocks hang on the tree, which costs little at
# 77.76 MHz; those on core_clk have their clock tied
$(L)_SPARE_TREE_CLOCKS := lane_clk_0 lane_clk_1

$(eval $(call synth_rules,$(L)))
$(eval $(call placement_rules,$(L)))
$(eval $(call routing_rules,$(L)))
$(eval $(call abstract_rules,$(L)))
$(eval $(call equivalence_rules,$(L),$(BUILD)/$(L)/scan_stitch.v,$($(L)_CLOCKS)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(addprefix $(L)-,synth floorplan scan-swap taps pdn global-place \
  scan-stitch spares detail-place def timing image check cts global-route \
  detail-route finish gds routed-timing abstract final equiv report ci)

$(L)-synth:         $(BUILD)/$(L)/synth.v
$(L)-floorplan:     $(BUILD)/$(L)/floorplan.odb
$(L)-scan-swap:     $(BUILD)/$(L)/scan_swap.odb
$(L)-taps:          $(BUILD)/$(L)/taps.odb
$(L)-pdn:           $(BUILD)/$(L)/grid.odb
$(L)-global-place:  $(BUILD)/$(L)/global_place.odb
$(L)-scan-stitch:   $(BUILD)/$(L)/scan_stitch.odb
$(L)-spares:        $(BUILD)/$(L)/spares.odb
$(L)-detail-place:  $(BUILD)/$(L)/placed.odb
$(L)-def:           $(BUILD)/$(L)/placed.def
$(L)-timing:        $(BUILD)/$(L)/reports/timing_ss.rpt $(BUILD)/$(L)/reports/timing_ff.rpt
$(L)-image:         $(BUILD)/$(L)/placed.png
$(L)-check:         $(BUILD)/$(L)/reports/floorplan_placed.rpt
$(L)-cts:           $(BUILD)/$(L)/cts.odb
$(L)-global-route:  $(BUILD)/$(L)/global_route.odb
$(L)-detail-route:  $(BUILD)/$(L)/routed.odb
$(L)-finish:        $(BUILD)/$(L)/final.def $(BUILD)/$(L)/final.v $(BUILD)/$(L)/final.spef
$(L)-gds:           $(BUILD)/$(L)/final.gds $(BUILD)/$(L)/final.png
$(L)-routed-timing: $(foreach corner,ss tt ff,$(BUILD)/$(L)/reports/routed_$(corner).rpt)
$(L)-abstract:      $(BUILD)/$(L)/abstract/$(L).lef \
                    $(foreach corner,ss tt ff,$(BUILD)/$(L)/abstract/$(L)_$(corner).lib)
$(L)-equiv:         $(BUILD)/$(L)/equiv/pass
$(L)-report:        $(L)-timing $(L)-check $(L)-image

# Everything that sign-off and the top take from the partition
$(L)-final:         $(L)-finish $(L)-gds $(L)-routed-timing $(L)-abstract

# Through global placement and the stitch, then the placement checks and
# the equivalence of that netlist with the RTL
$(L)-ci: $(BUILD)/$(L)/reports/check_scan_stitch.rpt \
         $(BUILD)/$(L)/reports/floorplan_scan_stitch.rpt \
         $(BUILD)/$(L)/equiv/pass
