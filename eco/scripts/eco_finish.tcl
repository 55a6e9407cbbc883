# ============================================================================
# eco_finish.tcl : fill and checks of the ECO's final database
# ============================================================================

set skip_constraints 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill of the gaps beside the new cells
# ----------------------------------------------------------------------------

set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $fill_cells
puts "ECO: [expr {[llength [$block getInsts]] - $before}] fillers added"
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Every site of every row covered
# ----------------------------------------------------------------------------

set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr {$site_area + [$box getDX] * wide([$box getDY])}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box getDX] * wide([$box getDY])}]
}
puts [format "rows %.2f um2, core cells %.2f um2" [expr {double($site_area) / $dbu / $dbu}] \
  [expr {double($cell_area) / $dbu / $dbu}]]
if {$cell_area != $site_area} {
  error "the core cells do not cover the rows exactly"
}

write_db $::env(STAGE_OUT)
