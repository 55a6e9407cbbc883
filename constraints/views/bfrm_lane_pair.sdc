# ============================================================================
# bfrm_lane_pair.sdc : partition timing for writing its timing views
# ============================================================================

# Mode func without port drivers. A driving cell on the clock port would be
# counted into every arc of the written view, and the top adds its own.

set constraints_dir [file normalize [file join [file dirname [info script]] ..]]

source $constraints_dir/func/bfrm_lane_pair_clocks.sdc

# Mode func with scan_mode held low, as the top uses the views outside the
# shift. With scan_mode free, the reset synchronizers' scan bypass would
# carry the core and lane reset ports to every register of their clocks and
# set the views' reset arcs, up to 699 ps of setup at core_rst_n against the
# lane clocks at SS where the synchronizer's own stages ask -14 ps. In shift
# the tester holds the resets still, so that path is never timed. scan_en
# stays free, so that the views keep the arcs of the chains: scan_in into the
# first flop of each chain, and scan_out, which scan_en gates, from the last.
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/common/bfrm_lane_pair_loads.sdc
source $constraints_dir/func/bfrm_lane_pair_ports.sdc
source $constraints_dir/common/bfrm_lane_pair_derates.sdc
source $constraints_dir/common/bfrm_lane_pair_crossings.sdc
source $constraints_dir/func/bfrm_lane_pair_resets.sdc

