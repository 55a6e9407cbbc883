# ============================================================================
# bfrm_top.sdc : top timing for synthesis and layout
# ============================================================================

# Mode func with scan_mode and scan_en left free, so that the layout also
# repairs hold on the shift paths. Sign-off holds both by case analysis.
# The reset bypasses that scan_mode opens at the top start from unclocked
# reset ports, so they need no bound of their own here.

set constraints_dir [file normalize [file join [file dirname [info script]] ..]]

source $constraints_dir/func/bfrm_top_clocks.sdc
source $constraints_dir/common/bfrm_top_drivers.sdc
source $constraints_dir/common/bfrm_top_loads.sdc
source $constraints_dir/common/bfrm_top_derates.sdc
source $constraints_dir/common/bfrm_top_budgets.sdc
source $constraints_dir/func/bfrm_top_ports.sdc
source $constraints_dir/common/bfrm_top_crossings.sdc
source $constraints_dir/func/bfrm_top_resets.sdc

# ----------------------------------------------------------------------------
# Scan control
# ----------------------------------------------------------------------------

# scan_en and scan_mode are static in both modes of sign-off, which holds
# them by case analysis, so no clock edge times them. Left free here, they
# start on every clock that they reach and take a loose bound in place of
# its cycle, so that their buffer trees are built and no scan pin is left
# unconstrained.
set scan_control [get_ports {scan_en scan_mode}]
foreach clock {core_clk hclk} {
  set_input_delay 0.0 -clock $clock -add_delay $scan_control
}

# Static scan control, bounded loosely
set_max_delay 5000.0 -from $scan_control

# Static scan control, no hold relation
set_false_path -hold -from $scan_control

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Every scan output is held low by scan_en outside the shift, so in mode
# func it carries no path at sign-off. With the scan controls free here, the
# ends of the core chains are held to a whole core cycle, not to the idle
# 400 ps of mode func, which a chain from the far partition cannot meet.
set scan_out_edge [at_mean_arrival core_clk]
set_output_delay {*}$scan_out_edge -max 0.0 [get_ports {scan_out[16] scan_out[17] scan_out[18]}]
