# ============================================================================
# eco_image.tcl : pictures of the top with the ECO's cells marked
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

# ----------------------------------------------------------------------------
# ECO cells from the placement tables
# ----------------------------------------------------------------------------

set cells {}
foreach table $::env(ECO_TABLES) {
  set file [open $table]
  foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend cells [lindex [split $line \t] 0]
    }
  }
  close $file
}
# The selection works only with the graphical interface running, and takes
# a glob pattern for the name
set marked 0
foreach cell $cells {
  set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $cell]]
  incr marked [select -type Inst -name $pattern -highlight 0]
}
puts "marked $marked of [llength $cells] cells"
if {$marked != [llength $cells]} {
  error "ECO picture: [expr {[llength $cells] - $marked}] cells not found"
}

# ----------------------------------------------------------------------------
# Whole top, and the host interface where most of the change sits
# ----------------------------------------------------------------------------

set hidden {Nets/* Tracks/Pref {Tracks/Non Pref} Blockages/Placement Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# On the whole top the cells are too small to see: the die is drawn at a
# known scale, so that rings can be drawn round them afterwards
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $die_um -resolution $eco_image_resolution {*}$options $::env(STAGE_OUT)
save_image -area $eco_image_area -width 1600 {*}$options [file rootname $::env(STAGE_OUT)]_zoom.png
exit
