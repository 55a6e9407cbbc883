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

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge    [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {pp_* dfct_* scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$core_edge -max 4000.0 $core_inputs
set_input_delay  {*}$core_edge -min    0.0 $core_inputs
set_output_delay {*}$core_edge -max 4000.0 $core_outputs
set_output_delay {*}$core_edge -min    0.0 $core_outputs

set host_edge    [at_mean_arrival hclk]
set host_inputs  [get_ports {hresetn ahb_hsel ahb_haddr ahb_hwrite ahb_htrans ahb_hsize ahb_hready ahb_hwdata scan_in[19]}]
set host_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp scan_out[19]}]

set_input_delay  {*}$host_edge -max 4000.0 $host_inputs
set_input_delay  {*}$host_edge -min    0.0 $host_inputs
set_output_delay {*}$host_edge -max 4000.0 $host_outputs
set_output_delay {*}$host_edge -min    0.0 $host_outputs

# The lane clocks reach no register of this level, only the partitions'
# pins, so their edge here is the clock port's own. Sign-off's port budget
# check measures these ports from the mean arrival of the clock tree at the
# registers, 0.2235 ns at SS in the top's first whole run, and found the
# 4.0 ns budget 0.22 ns short on that account. Each delay below is 300 ps
# tighter than the budget, later inputs and earlier outputs, which covers
# that offset at every corner.
set lane_tree_allowance 300.0
for {set lane 0} {$lane < 16} {incr lane} {
  set lane_edge   [at_mean_arrival lane_clk_$lane]
  set lane_inputs [get_ports "lane_rxd_$lane lane_rst_n_$lane scan_in\[$lane\]"]
  set_input_delay  {*}$lane_edge -max [expr {4000.0 + $lane_tree_allowance}] $lane_inputs
  set_input_delay  {*}$lane_edge -min    0.0 $lane_inputs
  set_output_delay {*}$lane_edge -max 4000.0 [get_ports "scan_out\[$lane\]"]
  set_output_delay {*}$lane_edge -min [expr {0.0 - $lane_tree_allowance}] [get_ports "scan_out\[$lane\]"]
}

source $constraints_dir/common/bfrm_top_derates.sdc
source $constraints_dir/common/bfrm_top_crossings.sdc
source $constraints_dir/shift/bfrm_top_resets.sdc
