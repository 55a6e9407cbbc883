# ============================================================================
# bfrm_top.sdc : top timing in mode shift
# ============================================================================

set constraints_dir [file normalize [file join [file dirname [info script]] ..]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every clock port at 100 MHz from the tester
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name hclk     -period 10000.0 [get_ports hclk]
for {set lane 0} {$lane < 16} {incr lane} {
  create_clock -name lane_clk_$lane -period 10000.0 [get_ports lane_clk_$lane]
}
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# Scan shift: reset synchronizers bypassed, clock gates open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/common/bfrm_top_drivers.sdc
source $constraints_dir/common/bfrm_top_loads.sdc
source $constraints_dir/common/bfrm_top_derates.sdc
source $constraints_dir/common/bfrm_top_budgets.sdc

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {core_rst_n scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {pp_* dfct_* scan_out[16] scan_out[17] scan_out[18]}]

budget_input  core_clk 4000.0 0.0 $core_inputs
budget_output core_clk 4000.0 0.0 $core_outputs

set host_inputs  [get_ports {hresetn ahb_hsel ahb_haddr ahb_hwrite ahb_htrans ahb_hsize ahb_hready ahb_hwdata scan_in[19]}]
set host_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp scan_out[19]}]

budget_input  hclk 4000.0 0.0 $host_inputs
budget_output hclk 4000.0 0.0 $host_outputs

# The lane clocks reach only the partitions' pins at this level. The lane
# budgets count from the partitions' lane registers, which the lane trees
# reach 70.2 ps (FF) to 118.2 ps (SS) after the top's pin. Sign-off
# measures these ports from up to 0.2235 ns (SS), so the latest arrival
# taken is 300 ps, and the earliest 60 ps. At 0 ps the lane data would
# need about 2,300 hold cells that no register of either level needs.
set lane_view_arrival_min 60.0
set lane_view_arrival_max 300.0
for {set lane 0} {$lane < 16} {incr lane} {
  budget_input  lane_clk_$lane 4000.0 0.0 [get_ports "lane_rxd_$lane lane_rst_n_$lane scan_in\[$lane\]"]
  budget_output lane_clk_$lane 4000.0 0.0 [get_ports "scan_out\[$lane\]"]
}

source $constraints_dir/common/bfrm_top_crossings.sdc
source $constraints_dir/shift/bfrm_top_resets.sdc
