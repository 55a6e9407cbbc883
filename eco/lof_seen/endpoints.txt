# Registers of the change
u_host_if.u_sts_core.lof_pend$_DFF_P_/D
u_host_if.u_sts_core.lof_pend$_DFF_P_/SI
u_host_if.u_sts_core.snap_lof_seen$_DFFE_PP_/D
u_host_if.u_sts_core.snap_lof_seen$_DFFE_PP_/SI
u_host_if.u_regfile.lof_seen$_DFF_P_/D
u_host_if.u_regfile.lof_seen$_DFF_P_/SI

# Read data and the chains' next flops
u_host_if.u_ahb_slave.ahb_hrdata[2]$_DFFE_PP_/D
u_host_if.u_sts_core.snap_lane_oof[5]$_DFFE_PP_/SI
u_host_if.u_cfg_hclk.hold_row_len[10]$_DFFE_PP_/SI

# Registers whose next-state nets the change taps
u_host_if.u_sts_core.snap_lof$_DFFE_PP_/D
u_host_if.u_sts_core.acknowledge$_SDFF_PP0_/D
u_lof.lof$_DFF_P_/D
u_host_if.u_sts_hclk.copy_lof$_SDFFE_PP0P_/D
u_host_if.u_regfile.wr_in_reset$_DFF_P_/D
