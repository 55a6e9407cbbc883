# ============================================================================
# settings.tcl : top settings with the latched LOF change
# ============================================================================

source flow/bfrm_top/settings.tcl

# The shift mode reads the patched crossings from the ECO's copy of the
# sources, beside the level's folder
set extra_modes [list shift [file dirname $::env(BUILD_DIR)]/eco/lof_seen/src/constraints/shift/bfrm_top.sdc]

# Pictures of the change: the whole die in um a pixel, and a window round
# the host interface in um
set eco_image_resolution 0.15
set eco_image_area       {0 76 60 98}
