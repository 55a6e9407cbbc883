# ============================================================================
# settings.tcl : layout settings of the lane-pair partition
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set design_top          bfrm_lane_pair
set vt_flavours         {LVT RVT SLVT}
set macro_lefs          {}
set macro_libs(ss)      {}
set macro_libs(ff)      {}
set macro_libs(tt)      {}
set typical_only_cells  {}

# Flops without a scan twin and the platform's weak cells stay out of
# repair; scan flops and clock gates stay free for the swap and the tree
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDFL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A core for 58% at the first synthesis: 1,554 um2 of cells, 1,780 with
# scan flops and taps, twice as tall as wide.  Width on the 0.432 um grid of
# sites and M3/M5 tracks, height on the 2.16 um grid of rows and M4 tracks.
set die_width           40.608
set die_height          79.92
set core_margin_x       0.648
set core_margin_y       1.08
set target_utilization  58.0
set utilization_band    4.0
set site_name           asap7sc7p5t

# Pins at release 1.3's places, on M3 along the top and bottom edges
set pin_places          flow/bfrm_lane_pair/pin_places.tsv

# Port patterns, edge, and the stretch of that edge as shares of its length,
# which the floorplan check holds the pins to
set pin_sides {
  {lane_clk_0 lane_rst_n_0 lane_rxd_0*}     bottom  0.00  0.50
  {lane_clk_1 lane_rst_n_1 lane_rxd_1*}     bottom  0.50  1.00
  {lw_*_0*}                                 top     0.00  0.40
  {core_clk core_rst_n sts_* cfg_* scan_*}  top     0.40  0.60
  {lw_*_1*}                                 top     0.60  1.00
}

# Regions: name, clock of its registers, place in the core.  Logic goes
# with the first region whose registers it feeds, and logic that crosses
# into another clock with the registers that launch into it.
set place_regions {
  lane0  lane_clk_0  left
  lane1  lane_clk_1  right
  core   core_clk    top
}
set region_least_rows   20

# Level hook for pins and regions
set floorplan_hook      flow/bfrm_lane_pair/floorplan.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain index, clock of its flops
set scan_chains {
  0 lane_clk_0
  1 lane_clk_1
  2 core_clk
}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_out_gate       AND2x2_ASAP7_75t_R

# Synchronizer first stages and reset synchronizers keep plain flops
set scan_skip_names     [list {\.meta(\[[0-9]+\])?(\$|$)}]
set scan_skip_masters   {DFFASRHQN*}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# Rails on M1 and M2, straps on M5, which also carries the supply pins
set grid_rail_width     0.018
set grid_rail_pitch     0.54
set grid_strap_layer    M5
set grid_strap_width    0.12
set grid_strap_spacing  0.072
set grid_strap_pitch    5.4
set grid_strap_offset   0.3
set grid_pin_layer      M5

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set routing_layers      M1-M5
set signal_layers       M2-M5
set clock_layers        M4-M5
set place_density       0.70
set place_seed          1
set port_buffer         BUFx4_ASAP7_75t_R
set setup_margin        0.0

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Tie nets stay on M2 and M3, so that freeing an input changes only those
# layers
set spare_tie_layers    M2-M3

# ----------------------------------------------------------------------------
# Clock tree and repair behind it
# ----------------------------------------------------------------------------

set repair_corners        {ss ff}

# Modes timed beside the layout's own constraints, with their files
set extra_modes {
  shift  constraints/shift/bfrm_lane_pair.sdc
}

set cts_root_buffer       BUFx12f_ASAP7_75t_L
set cts_buffers           {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size      20
set cts_cluster_diameter  10

# Hold inside a partition reads 4 to 6 ps better alone than in flat timing
# of the whole block, and extraction takes up to 3 ps more from the placed
# estimate, so the partition keeps 9 ps in hand
set hold_margin           9.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment      0.25
set route_bottom_layer    M2
set route_top_layer       M5

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers alone, without decaps, whose metal could meet routed wires.
# Each Vt needs its own, so that the implants run on unbroken.
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
