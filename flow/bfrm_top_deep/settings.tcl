# ============================================================================
# settings.tcl : flow settings of bfrm_top_deep
# ============================================================================

# The deep-deskew top runs the top's scripts with the top's settings, but
# for what follows
source flow/bfrm_top/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set design_top              bfrm_top_deep
set sram_lef                $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
set sram_lib                $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
set macro_lefs              [list $sram_lef $partition_views/bfrm_lane_pair.lef]
set macro_libs(ss)          [list $partition_views/bfrm_lane_pair_ss.lib $sram_lib]
set macro_libs(ff)          [list $partition_views/bfrm_lane_pair_ff.lib $sram_lib]
set macro_libs(tt)          [list $partition_views/bfrm_lane_pair_tt.lib $sram_lib]
set typical_only_cells      {fakeregfile_128x64}

# ----------------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------------

# 33.6 um high, so the strip and the die grow by 5.67 um at the top edge
set sram_master             fakeregfile_128x64

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The left edge's column starts at release 1.5's core top, 1.08 um under its
# 124.2 um die, so that the left pins keep their places on the taller die
set left_pin_top            123.12

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each SRAM branch taps the clock path of the registers that launch into
# its SRAM, at the net nearest the SRAM whose arrival leaves room for a
# branch of its length (sram_tap_launching plus sram_tap_delay_per_um for
# each micron), so that the branch shares their path, and the hold check's
# common path, as far as its aim allows. Repeaters cut a long branch, and
# its delay is made in loaded RVT cells, whose delay falls from SS to FF
# more than the light strong buffers' of release 1.5's branches. The lead is
# 55 ps on the global routes, about 50 ps after routing (specification,
# section 16.5).
set sram_clock_offset       55.0
set sram_tap_launching      45.0
set sram_tap_delay_per_um   0.6
set sram_tap_buffer         BUFx12f_ASAP7_75t_L
set sram_tap_trim_cells     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_repeater           BUFx12f_ASAP7_75t_L
set sram_repeater_span      60.0
set sram_clock_buffer       BUFx6f_ASAP7_75t_R
set sram_delay_cells        {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set sram_delay_buffers_max  4
set sram_trim_cells         {BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                             BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
                             BUFx16f_ASAP7_75t_L}

# Recovery of area and power on the global routes, down to this much setup
# slack on every path, in up to two size steps a buffer
set recover_margin          20.0
set recover_passes          2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M5 kept off the SRAMs' pin edge, so that no via lands on a pin beside the
# macro's M4 supply rails
set sram_pin_via_keepout    0.300
