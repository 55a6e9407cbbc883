# ============================================================================
# view_bfrm_top.sdc : top timing for writing the chip's timing views
# ============================================================================

# Mode func without port drivers. A driving cell on a clock port would be
# counted into every arc of the written view, and the chip adds its own.

set constraints_dir [file normalize [file join [file dirname [info script]] ..]]

source $constraints_dir/func/bfrm_top_clocks.sdc

# Mode func with scan_mode held low, as in the partition's views. scan_en
# stays free, so that the views keep the arcs of the chains: scan_in into
# the first flop of each chain, and scan_out, which scan_en gates, from the
# last.
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/common/bfrm_top_loads.sdc
source $constraints_dir/common/bfrm_top_derates.sdc
source $constraints_dir/common/bfrm_top_budgets.sdc
source $constraints_dir/func/bfrm_top_ports.sdc
source $constraints_dir/common/bfrm_top_crossings.sdc
source $constraints_dir/func/bfrm_top_resets.sdc
