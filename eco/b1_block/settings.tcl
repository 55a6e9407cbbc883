# ============================================================================
# settings.tcl : top settings with the B1 block ECO's constraints
# ============================================================================

source flow/bfrm_top/settings.tcl

# The shift mode's constraints come from the patched copy of the sources,
# beside the level's folder, which names the new capture register
set extra_modes [list shift [file dirname $::env(BUILD_DIR)]/eco/b1_block/src/constraints/shift/bfrm_top.sdc]

# Pictures of the ECO: the whole die in um a pixel, and a window round the
# host interface in um
set eco_image_resolution 0.15
set eco_image_area       {0 84 48 96}
