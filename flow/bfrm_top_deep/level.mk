# ============================================================================
# level.mk : make settings of the deep-deskew top
# ============================================================================

# The same RTL with the configuration define, the 128x64 SRAM, and the
# top's scripts with this level's settings
T := bfrm_top_deep

$(T)_DEFINES  := BFRM_TOP_DEEP=1
$(T)_SRAM     := fakeregfile_128x64
$(T)_SETTINGS := flow/$(T)/settings.tcl

include flow/bfrm_top/top.mk
