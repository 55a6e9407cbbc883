# ============================================================================
# patch.tcl : B1 block counting, netlist changes on release 1.0
# ============================================================================

# Each new register copies the CTRL[0] register beside it on the same stage
# of the handshake. Their next-state logic differs only in the data input,
# so the existing decode, enable and reset nets serve both. The registers
# keep the names that synthesis gives them, so that equivalence pairs them
# by name; other new cells and nets are named after their function.

# ----------------------------------------------------------------------------
# Register file: CTRL[1]
# ----------------------------------------------------------------------------

set descr      [eco_inst {u_host_if.u_regfile.descr_bypass$_DFF_P_}]
set descr_rst  [eco_driver $descr D]
set descr_next [eco_driver $descr_rst A]

set ctrl_reg [eco_register {u_host_if.u_regfile.b1_block$_DFF_P_} $descr regfile_b1_block_qn]
set ctrl_q   [eco_inverter eco_regfile_b1_block_q regfile_b1_block_q $ctrl_reg]

# Next value: ahb_hwdata[1] when CTRL is written, else the register
set ctrl_next [eco_cell eco_regfile_b1_block_next AO332x1_ASAP7_75t_R]
eco_connect $ctrl_next A1 $ctrl_q
eco_connect $ctrl_next A2 [eco_net_of $descr_next A2]
eco_connect $ctrl_next A3 [eco_net_of $descr_next A3]
eco_connect $ctrl_next B1 [eco_port_buffer_net {ahb_hwdata[1]}]
eco_connect $ctrl_next B2 [eco_net_of $descr_next B2]
eco_connect $ctrl_next B3 [eco_net_of $descr_next B3]
eco_connect $ctrl_next C1 $ctrl_q
eco_connect $ctrl_next C2 [eco_net_of $descr_next C2]
set b1_block_next [eco_output regfile_b1_block_next $ctrl_next Y]

set ctrl_rst [eco_cell eco_regfile_b1_block_reset AND2x2_ASAP7_75t_R]
eco_connect $ctrl_rst A $b1_block_next
eco_connect $ctrl_rst B [eco_net_of $descr_rst B]
eco_connect $ctrl_reg D [eco_output regfile_b1_block_d $ctrl_rst Y]

# ----------------------------------------------------------------------------
# Read-back of CTRL[1]
# ----------------------------------------------------------------------------

# Bit 0's read gate takes CTRL[0] where address bits 4 and 3 are low (A1)
# and holds the inverse of address bit 2 on B2. Address bit 5 splits the
# read data ahead of ahb_hrdata, whose gate holds its inverse on B1. CTRL[1]
# is ORed into the read data of bit 1 where the address is 0x004.
set read_bit0 [eco_load [eco_net_of $descr_next Y] AO332x1_ASAP7_75t_R A2]
set hrdata1   [eco_inst {u_host_if.u_ahb_slave.ahb_hrdata[1]$_DFFE_PP_}]
set hrdata1_d [eco_driver $hrdata1 D]
set read_data1_half [eco_driver $hrdata1_d A3]

set index0 [eco_cell eco_read_index0 INVx1_ASAP7_75t_R]
eco_connect $index0 A [eco_net_of $read_bit0 B2]
set index0_net [eco_output read_index0 $index0 Y]

set read_ctrl [eco_cell eco_read_ctrl_b1_block AND4x1_ASAP7_75t_R]
eco_connect $read_ctrl A [eco_net_of $read_bit0 A1]
eco_connect $read_ctrl B $index0_net
eco_connect $read_ctrl C [eco_net_of $read_data1_half B1]
eco_connect $read_ctrl D $b1_block_next
set read_ctrl_net [eco_output read_ctrl_b1_block $read_ctrl Y]

set read_or [eco_cell eco_read_data1 OR2x2_ASAP7_75t_R]
eco_connect $read_or A [eco_net_of $hrdata1_d A3]
eco_connect $read_or B $read_ctrl_net
eco_reconnect $hrdata1_d A3 [eco_output read_data1 $read_or Y]

# ----------------------------------------------------------------------------
# Holding register of the handshake
# ----------------------------------------------------------------------------

set hold_descr [eco_inst {u_host_if.u_cfg_hclk.hold_descr_bypass$_DFFE_PP_}]
set hold_load  [eco_driver $hold_descr D]

set hold_reg [eco_register {u_host_if.u_cfg_hclk.hold_b1_block$_DFFE_PP_} $hold_descr hold_b1_block_qn]
set hold_q   [eco_inverter eco_hold_b1_block_q hold_b1_block_q $hold_reg]

set hold_next [eco_cell eco_hold_b1_block_next AO32x1_ASAP7_75t_R]
eco_connect $hold_next A1 $hold_q
eco_connect $hold_next A2 [eco_net_of $hold_load A2]
eco_connect $hold_next A3 [eco_net_of $hold_load A3]
eco_connect $hold_next B1 $ctrl_q
eco_connect $hold_next B2 [eco_net_of $hold_load B2]
eco_connect $hold_reg D [eco_output hold_b1_block_d $hold_next Y]

# ----------------------------------------------------------------------------
# Capture register in the core
# ----------------------------------------------------------------------------

set cfg_descr   [eco_inst {u_host_if.u_cfg_core.cfg_descr_bypass$_DFFE_PP_}]
set cfg_capture [eco_driver $cfg_descr D]

set cfg_reg [eco_register {u_host_if.u_cfg_core.cfg_b1_block$_DFFE_PP_} $cfg_descr cfg_b1_block_qn]
set cfg_q   [eco_inverter eco_cfg_b1_block_q cfg_b1_block_q $cfg_reg]
set cfg_qn  [eco_net_of $cfg_reg QN]

set cfg_next [eco_cell eco_cfg_b1_block_next AO32x1_ASAP7_75t_R]
eco_connect $cfg_next A1 [eco_net_of $cfg_capture A1]
eco_connect $cfg_next A2 [eco_net_of $cfg_capture A2]
eco_connect $cfg_next A3 $hold_q
eco_connect $cfg_next B1 $cfg_q
eco_connect $cfg_next B2 [eco_net_of $cfg_capture B2]
eco_connect $cfg_reg D [eco_output cfg_b1_block_d $cfg_next Y]

# ----------------------------------------------------------------------------
# B1 count: one for any differing bit in block mode
# ----------------------------------------------------------------------------

# The difference registers' QN outputs are high for equal bits, so any
# difference is the NAND of all eight.
set equal {}
foreach half {0 1} {
  set gate [eco_cell eco_b1_equal_$half AND4x1_ASAP7_75t_R]
  foreach pin {A B C D} bit [lmap i {0 1 2 3} {expr {4 * $half + $i}}] {
    eco_connect $gate $pin [eco_net_of [eco_inst "u_b1.difference\[$bit\]\$_DFF_P_"] QN]
  }
  lappend equal [eco_output b1_equal_$half $gate Y]
}
set any [eco_cell eco_b1_any_difference NAND2xp5_ASAP7_75t_R]
eco_connect $any A [lindex $equal 0]
eco_connect $any B [lindex $equal 1]
set any_net [eco_output b1_any_difference $any Y]

# Bit 0 takes the difference flag in block mode, bits 1 to 3 are cleared
set count0_reg [eco_inst {u_b1.bit_errors[0]$_DFF_P_}]
set count0 [eco_cell eco_b1_count0 AO22x1_ASAP7_75t_R]
eco_connect $count0 A1 $cfg_q
eco_connect $count0 A2 $any_net
eco_connect $count0 B1 $cfg_qn
eco_connect $count0 B2 [eco_net_of $count0_reg D]
eco_reconnect $count0_reg D [eco_output b1_count0 $count0 Y]

foreach bit {1 2 3} {
  set count_reg [eco_inst "u_b1.bit_errors\[$bit\]\$_DFF_P_"]
  set gate [eco_cell eco_b1_count$bit AND2x2_ASAP7_75t_R]
  eco_connect $gate A [eco_net_of $count_reg D]
  eco_connect $gate B $cfg_qn
  eco_reconnect $count_reg D [eco_output b1_count$bit $gate Y]
}
