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
