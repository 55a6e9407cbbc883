# ============================================================================
# patch.tcl : latched LOF on the spares of release 1.3
# ============================================================================

# Every cell of the change is a spare of the islands beside the logic it
# joins. The nets that it taps are found from registers of the status
# path, whose next-state gates already hold the terms it needs. Registers
# take the names that synthesis gives them, so that equivalence pairs them
# by name; gates are named after the signal that they drive.

proc eco_expect {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    error "ECO: [$inst getName] is [[$inst getMaster] getName], $master expected"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Terms of the status snapshot, core side
# ----------------------------------------------------------------------------

# snap_lof's next state is (LOF & reset) & (request & reset) & !acknowledge
# | snap_lof & (reset & !capture)
set snap_lof      [eco_inst {u_host_if.u_sts_core.snap_lof$_DFFE_PP_}]
set snap_lof_next [eco_expect [eco_driver $snap_lof D] AO32x1_ASAP7_75t_R]
set lof_reset     [eco_net_of $snap_lof_next A1]
set request_reset [eco_net_of $snap_lof_next A2]
set acknowledge_n [eco_net_of $snap_lof_next A3]
set snap_hold     [eco_net_of $snap_lof_next B2]

# ----------------------------------------------------------------------------
# LOF held until the next capture, island cfg_core
# ----------------------------------------------------------------------------

# Both flops join leaf 29 and the chain behind the snapshot flop beside the
# island
set neighbour [eco_inst {u_host_if.u_sts_core.snap_lane_oof[2]$_DFFE_PP_}]
set pend [eco_spare_register spare_cfg_core_SDFH_0 {u_host_if.u_sts_core.lof_pend$_DFF_P_} \
  $neighbour sts_lof_pend_qn]

set pend_inverter [eco_spare spare_cfg_core_INV_0 eco_sts_lof_pend]
eco_connect $pend_inverter A [eco_net_of $pend QN]
set pend_q [eco_output sts_lof_pend $pend_inverter Y]

set pend_next [eco_spare spare_cfg_core_AO21_0 eco_sts_lof_pend_next]
eco_connect $pend_next A1 $pend_q
eco_connect $pend_next A2 $snap_hold
eco_connect $pend_next B  $lof_reset
eco_connect $pend D [eco_output sts_lof_pend_next $pend_next Y]

# ----------------------------------------------------------------------------
# Snapshot of the held LOF, island cfg_core
# ----------------------------------------------------------------------------

set snap [eco_spare_register spare_cfg_core_SDFH_1 {u_host_if.u_sts_core.snap_lof_seen$_DFFE_PP_} \
  $pend sts_snap_lof_seen_qn]

set snap_inverter [eco_spare spare_cfg_core_INV_1 eco_sts_snap_lof_seen]
eco_connect $snap_inverter A [eco_net_of $snap QN]
set snap_q [eco_output sts_snap_lof_seen $snap_inverter Y]

set snap_next [eco_spare spare_cfg_core_AO32_0 eco_sts_snap_lof_seen_next]
eco_connect $snap_next A1 $request_reset
eco_connect $snap_next A2 $acknowledge_n
eco_connect $snap_next A3 $pend_q
eco_connect $snap_next B1 $snap_q
eco_connect $snap_next B2 $snap_hold
eco_connect $snap D [eco_output sts_snap_lof_seen_next $snap_next Y]

# ----------------------------------------------------------------------------
# Terms of the status copy and the STICKY write, hclk side
# ----------------------------------------------------------------------------

# copy_lof's next state is (!(copy & !snap_lof) & !restart & copy_lof) |
# (copy & !restart) & snap_lof
set copy_lof      [eco_inst {u_host_if.u_sts_hclk.copy_lof$_SDFFE_PP0P_}]
set copy_lof_next [eco_expect [eco_driver $copy_lof D] AO32x1_ASAP7_75t_R]
set lof_held      [eco_net_of $copy_lof_next A3]
set copy_taken    [eco_net_of $copy_lof_next B1]

# WR_IN_RESET's next state is !(!reset | write_sticky & hwdata[0] | ...),
# whose AND term holds the STICKY write decode on A1 and A2
set wr_in_reset   [eco_inst {u_host_if.u_regfile.wr_in_reset$_DFF_P_}]
set wr_next       [eco_expect [eco_driver $wr_in_reset D] NOR2x1_ASAP7_75t_R]
set wr_terms      [eco_expect [eco_driver $wr_next B] AO32x1_ASAP7_75t_R]
set sticky_write  [eco_net_of $wr_terms A1]
set sticky_index  [eco_net_of $wr_terms A2]
set hclk_reset_n  [eco_net_of [eco_expect [eco_driver $wr_next A] INVx8_ASAP7_75t_R] A]
set write_data2   [eco_port_buffer_net {ahb_hwdata[2]}]

# ----------------------------------------------------------------------------
# LOF_SEEN, island cfg_hclk
# ----------------------------------------------------------------------------

# Next value: a snapshot that carries a LOF, the LOF copy, or the bit
# itself unless a STICKY write clears bit 2; hclk's reset gates all three
set neighbour [eco_inst {u_host_if.u_sts_hclk.copy_b1_errors[6]$_SDFFE_PP0P_}]
set seen [eco_spare_register spare_cfg_hclk_SDFH_0 {u_host_if.u_regfile.lof_seen$_DFF_P_} \
  $neighbour regfile_lof_seen_qn]

set clear [eco_spare spare_cfg_hclk_AND4_0 eco_regfile_lof_seen_clear]
eco_connect $clear A $sticky_write
eco_connect $clear B $sticky_index
eco_connect $clear C $write_data2
eco_connect $clear D $write_data2
set clear_net [eco_output regfile_lof_seen_clear $clear Y]

set keep [eco_spare spare_cfg_hclk_NOR2_0 eco_regfile_lof_seen_keep]
eco_connect $keep A [eco_net_of $seen QN]
eco_connect $keep B $clear_net
set keep_net [eco_output regfile_lof_seen_keep $keep Y]

set take [eco_spare spare_cfg_hclk_AND2_0 eco_sts_lof_seen_set]
eco_connect $take A $copy_taken
eco_connect $take B $snap_q
set take_net [eco_output sts_lof_seen_set $take Y]

set seen_next [eco_spare spare_cfg_hclk_OA331_0 eco_regfile_lof_seen_next]
eco_connect $seen_next A1 $take_net
eco_connect $seen_next A2 $lof_held
eco_connect $seen_next A3 $keep_net
foreach pin {B1 B2 B3 C1} {
  eco_connect $seen_next $pin $hclk_reset_n
}
set seen_next_net [eco_output regfile_lof_seen_next $seen_next Y]
eco_connect $seen D $seen_next_net

# ----------------------------------------------------------------------------
# Read of STICKY[2], island host
# ----------------------------------------------------------------------------

# The read index is the address mux ahead of the register file, one AO32
# on each address bit's input buffer (pin A1). STICKY is index 13.
proc address_now {bit} {
  set muxes {}
  foreach iterm [[eco_port_buffer_net "ahb_haddr\[$bit\]"] getITerms] {
    set gate [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A1" && [string match AO32x2_* [[$gate getMaster] getName]]} {
      lappend muxes $gate
    }
  }
  if {[llength $muxes] != 1} {
    error "ECO: ahb_haddr\[$bit\] reaches [llength $muxes] gates on A1, 1 expected"
  }
  return [eco_net_of [lindex $muxes 0] Y]
}
set address_3_n [eco_net_of [eco_load [address_now 3] INVx1_ASAP7_75t_R A] Y]

set read_index [eco_spare spare_host_AND4_0 eco_read_sticky]
eco_connect $read_index A [address_now 5]
eco_connect $read_index B [address_now 4]
eco_connect $read_index C $address_3_n
eco_connect $read_index D [address_now 2]
set read_index_net [eco_output read_sticky $read_index Y]

# ahb_hrdata[2] loads its read data on A1 (load or reset) and A2, A3; the
# STICKY term is ORed in behind its gate
set hrdata2      [eco_inst {u_host_if.u_ahb_slave.ahb_hrdata[2]$_DFFE_PP_}]
set hrdata2_next [eco_expect [eco_driver $hrdata2 D] AO32x1_ASAP7_75t_R]
set hrdata2_d    [eco_net_of $hrdata2 D]

set read_data [eco_spare spare_host_AO32_0 eco_read_data2]
eco_connect $read_data A1 [eco_net_of $hrdata2_next A1]
eco_connect $read_data A2 $read_index_net
eco_connect $read_data A3 $seen_next_net
eco_connect $read_data B1 $hrdata2_d
eco_connect $read_data B2 $hrdata2_d
eco_reconnect $hrdata2 D [eco_output read_data2 $read_data Y]
