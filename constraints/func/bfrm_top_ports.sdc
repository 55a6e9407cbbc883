# ============================================================================
# bfrm_top_ports.sdc : top port budgets in mode func
# ============================================================================

# ----------------------------------------------------------------------------
# Lane inputs, bottom edge
# ----------------------------------------------------------------------------

# Valid 0.4 to 5.4 ns after the lane clock at its pin
for {set lane 0} {$lane < 16} {incr lane} {
  set_input_delay -clock lane_clk_$lane -max 5400.0 [get_ports lane_rxd_$lane]
  set_input_delay -clock lane_clk_$lane -min  400.0 [get_ports lane_rxd_$lane]
}

# ----------------------------------------------------------------------------
# Pointer processor and defects, top edge
# ----------------------------------------------------------------------------

budget_output core_clk 360.0 0.0 [get_ports pp_*]
budget_output core_clk 400.0 0.0 [get_ports dfct_*]

# ----------------------------------------------------------------------------
# AHB-Lite slave, left edge
# ----------------------------------------------------------------------------

set ahb_inputs   [get_ports {ahb_hsel ahb_haddr ahb_hwrite ahb_htrans ahb_hsize ahb_hready ahb_hwdata}]
set ahb_outputs  [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]

budget_input  hclk 1000.0 0.0 $ahb_inputs
budget_output hclk  900.0 0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are idle in this mode. The budget keeps the stitched ports
# timed, at a value that any chain clock meets.
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain < 16} {
    set chain_clock lane_clk_$chain
  } elseif {$chain < 19} {
    set chain_clock core_clk
  } else {
    set chain_clock hclk
  }
  budget_input  $chain_clock 400.0 0.0 [get_ports "scan_in\[$chain\]"]
  budget_output $chain_clock 400.0 0.0 [get_ports "scan_out\[$chain\]"]
}
