# ============================================================================
# eco_metal_finish.tcl : base layers of a metal-only change held
# ============================================================================

set skip_constraints 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells of the start and the change by master and place
# ----------------------------------------------------------------------------

# Used spares carry new names, so cells are matched by what the masks see:
# their master, origin and orientation. Fill is compared in the same way.
set start_places [dict create]
set table [open [file dirname $stage_in]/cell_places_start.tsv]
foreach line [split [read $table] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict incr start_places [join [split $line \t] " "]
  }
}
close $table

set final_places [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict incr final_places "[[$inst getMaster] getName] $x $y [$inst getOrient]"
}

set differences 0
foreach key [lsort -unique [concat [dict keys $start_places] [dict keys $final_places]]] {
  set before [expr {[dict exists $start_places $key] ? [dict get $start_places $key] : 0}]
  set after  [expr {[dict exists $final_places $key] ? [dict get $final_places $key] : 0}]
  if {$before != $after} {
    lassign $key master x y orient
    puts [format "differs: %s at (%.3f, %.3f) %s, %d in the start, %d now" $master \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $before $after]
    incr differences
  }
}
puts "ECO: [dict size $final_places] cell places compared with the start, $differences differ"
if {$differences > 0} {
  error "the change moved, added, removed or resized cells"
}

# ----------------------------------------------------------------------------
# Rows still covered and legal
# ----------------------------------------------------------------------------

check_placement -verbose

write_db $::env(STAGE_OUT)
