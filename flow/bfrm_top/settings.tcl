# ============================================================================
# settings.tcl : flow settings of bfrm_top, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set design_top              bfrm_top
set vt_flavours             {LVT RVT SLVT}

# The partition's abstract: one LEF, one Liberty per corner
set partition_views         [expr {[info exists ::env(PARTITION_VIEWS)] ? \
                              $::env(PARTITION_VIEWS) : "build/bfrm_lane_pair/abstract"}]
set sram_lef                $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
set sram_lib                $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
set macro_lefs              [list $sram_lef $partition_views/bfrm_lane_pair.lef]
set macro_libs(ss)          [list $partition_views/bfrm_lane_pair_ss.lib $sram_lib]
set macro_libs(ff)          [list $partition_views/bfrm_lane_pair_ff.lib $sram_lib]
set macro_libs(tt)          [list $partition_views/bfrm_lane_pair_tt.lib $sram_lib]
# The SRAM has a typical view only, so it takes a wider derate
set typical_only_cells      {fakeregfile_64x64}

# Flops without a scan twin and the platform's weak cells stay out of
# repair; scan flops and clock gates stay free for the swap and the tree.
# Repair may not size a scan flop past x2: an x4 takes 2.4 times the x1's
# power, where a buffer on its net takes a tenth of that.
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDFL*
  *x1p*_ASAP7* *xp*_ASAP7*
  SDFHx3_* SDFHx4_*
}

# ----------------------------------------------------------------------------
# Process grid
# ----------------------------------------------------------------------------

set site_name               asap7sc7p5t
set site_width              0.054
set row_height              0.270
# Common multiple of the site width and the M5 track pitch (0.048), so that
# a block's pins and straps land on the top's tracks
set macro_grid_x            0.432
# Common multiple of the row height and the M4 track pitch
set macro_grid_y            2.160

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

set partition_master        bfrm_lane_pair
set partition_count         8
set channel_min             10.0
set channel_max             12.0
set side_margin_min         4.0
set core_margin             1.080
# Rows under the partitions hold the lane ports' buffers and their hold
# cells; the keep-out takes the upper half of this gap
set lane_buffer_gap         4.320

# ----------------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------------

set sram_master             fakeregfile_64x64
set sram_orientation        R0
# Space between the SRAMs and the partitions below, and the core's top edge.
# The words of each pair's right lane run west under its SRAM to the writer,
# and with 3.24 um there global routing overflowed (1,600) below SRAM 0.
set sram_gap                4.320

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Around every macro, as placement blockage and as cut rows. It is kept a
# little wider than the 2 um that the tap step cuts by default, so that its
# end caps never land inside a keep-out. Beside the SRAMs' pin edge it leaves
# room for the vias of 192 pins up to M5.
set keepout_x               2.160
set keepout_y               2.160

# ----------------------------------------------------------------------------
# M7 transmit bands
# ----------------------------------------------------------------------------

set band_layer              M7
set band_width              10.0
set band_period             30.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_layer         M4

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical      M5
set pin_layer_horizontal    M4
set pin_pitch_top           0.384
set pin_pitch_left          0.480
set pin_depth               0.192
set pin_width               0.024
set pin_track_offset        0.012
set pin_track_pitch         0.048

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width              0.018
set m5_strap_width          0.120
set m5_strap_spacing        0.072
set m5_strap_pitch          5.400
# SRAMs 2 and 5 lie under bands, so their current reaches the M7 straps
# along M6: wide M6 straps and SRAM straps keep that drop under 2%
set m6_strap_width          0.576
set m6_strap_spacing        0.096
set m6_strap_pitch          5.400
set m7_strap_width          0.544
set m7_strap_spacing        0.544
# Two pairs in every band period, each 5 um clear of a band edge
set m7_strap_clearance      5.0
set sram_strap_width        0.408
set sram_strap_pitch        2.088
# V6 cuts closer than 45 nm break the deck's spacing rule
set m6_m7_cut_pitch         0.078

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The partitions carry chains 0 to 17; the top's own flops take chain 18
# (core clock) and chain 19 (AHB clock)
set scan_chains {
  18 core_clk
  19 hclk
}
set scan_enable_port        scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set scan_out_gate           AND2x2_ASAP7_75t_R

# Synchronizer first stages and reset synchronizers keep plain flops
set scan_skip_names         [list {\.meta(\[[0-9]+\])?(\$|$)}]
set scan_skip_masters       {DFFASRHQN*}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance            25

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set signal_layers           $min_routing_layer-$max_routing_layer
set clock_layers            $min_clock_layer-$max_routing_layer
# The strip is far from full: a moderate density keeps each pair's logic
# close to its SRAM and partition pins
set place_density           0.60
set place_seed              1
set port_buffer             BUFx4_ASAP7_75t_R
set setup_margin            0.0
# Nets longer than this, about a pair's pitch, route on the upper layers
set long_net_span           50.0
set long_net_layers         M4-M7
set signal_wire_layers      {M4 M5}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Tie nets stay on M2 and M3, so that freeing an input changes only those
# layers
set spare_tie_layers        M2-M3

# ----------------------------------------------------------------------------
# Clock tree and repair behind it
# ----------------------------------------------------------------------------

set repair_corners          {ss ff}
# Repair sessions hold both corners, which share each mode's port budgets,
# so the budgets count from the register nearest the mean arrival
set budget_reference_pin    1

# Modes timed beside the layout's own constraints, with their files
set extra_modes {
  shift  constraints/shift/bfrm_top.sdc
}

set cts_root_buffer         BUFx12f_ASAP7_75t_L
set cts_buffers             {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set cts_cluster_size        20
set cts_cluster_diameter    12
# The platform takes clock wires at 51 ohm/um; the tree runs on M5 and above
set cts_wire_layer          M5
# Bound on the tree's own skew over registers and partitions, in ps
set cts_max_skew            20.0

# Buffer of each SRAM's own clock branch, and the buffer that hangs it on
# the register tree beside the tap's driver
set sram_clock_buffer       BUFx12f_ASAP7_75t_L
set sram_tap_buffer         BUFx4f_ASAP7_75t_L

# Partitions' registers go to the top's mean arrival at SS, by clock
# buffers on their pins that take them at most the tolerance past it
set partition_clock_lead        0.0
set partition_clock_tolerance   5.0
set partition_clock_buffer      BUFx4f_ASAP7_75t_L
set partition_clock_step        15.0
set partition_clock_buffers_max 4

# SRAM clock pins ahead of the top's mean arrival at SS, set from the mean
# once every branch is in place, to within the tolerance by delay buffers
set sram_clock_offset       50.0
set sram_clock_tolerance    2.0
set sram_delay_cells        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_trim_cells         {BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                             BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_delay_buffers_max  3
set sram_clock_rounds       4

# Delay cells that only hold repair may use
set hold_cells              {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Scan flops that repair sized to x2 go back to x1 on the global routes
# where every path through them keeps this much setup slack
set flop_recover_margin     20.0

# Sign-off's extraction read fast-corner hold 3 ps worse than the flow's
# own, so the repair keeps 10 ps in hand
set hold_margin             10.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment        0.25
set route_bottom_layer      M2
set route_top_layer         M7

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers alone, without decaps, in every Vt so that the implants run on
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
