# Leaf clknet_leaf_29_core_clk
u_host_if.u_sts_core.lof_pend$_DFF_P_/CLK
u_host_if.u_sts_core.snap_lof_seen$_DFFE_PP_/CLK
u_host_if.u_sts_core.snap_lane_oof[2]$_DFFE_PP_/CLK
u_host_if.u_sts_core.snap_lof$_DFFE_PP_/CLK

# Leaf clknet_leaf_9_hclk
u_host_if.u_regfile.lof_seen$_DFF_P_/CLK
u_host_if.u_sts_hclk.copy_b1_errors[6]$_SDFFE_PP0P_/CLK
