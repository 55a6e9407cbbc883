# ============================================================================
# bfrm_top.sdc : top timing in mode func
# ============================================================================

set constraints_dir [file normalize [file join [file dirname [info script]] ..]]

source $constraints_dir/func/bfrm_top_clocks.sdc

# Scan off: both controls are tied low in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/common/bfrm_top_drivers.sdc
source $constraints_dir/common/bfrm_top_loads.sdc
source $constraints_dir/common/bfrm_top_derates.sdc
source $constraints_dir/common/bfrm_top_budgets.sdc
source $constraints_dir/func/bfrm_top_ports.sdc
source $constraints_dir/common/bfrm_top_crossings.sdc
source $constraints_dir/func/bfrm_top_resets.sdc
