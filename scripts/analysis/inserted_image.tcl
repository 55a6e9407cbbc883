# ============================================================================
# inserted_image.tcl : die picture of the top for marking inserted cells
# ============================================================================

source $::env(LEVEL_SETTINGS)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(STAGE_IN)

set hidden {Nets/* Tracks/Pref {Tracks/Non Pref} Blockages/Placement Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# The die at a known scale, so that marks can be drawn on it afterwards
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}]
save_image -area $die_um -resolution 0.15 {*}$options $::env(STAGE_OUT)
exit
