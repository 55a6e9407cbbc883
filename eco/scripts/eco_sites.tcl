# ============================================================================
# eco_sites.tcl : free sites for ECO cells, where fillers give way
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows and what stands in them
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth] [$box getDY]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [lindex $rows 0 5]

# Cells other than fillers block sites; fillers give way. Cells named in
# site_skip are still to be placed.
if {![info exists site_skip]} {
  set site_skip [dict create]
}
dict set occupied {} {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [dict exists $site_skip [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "filler" : "cell"}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax] $kind $inst]
  }
}

# ----------------------------------------------------------------------------
# Nearest free run of sites
# ----------------------------------------------------------------------------

proc nearest_sites {width tx ty} {
  set best {}
  foreach row $::rows {
    lassign $row y xmin xmax orient site
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    if {$dy > 20 * $::row_height || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set blocked [lsort -integer -index 0 [lmap entry [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}] {
      if {[lindex $entry 2] ne "cell"} continue
      set entry
    }]]
    set start $xmin
    foreach gap [concat $blocked [list [list $xmax $xmax]]] {
      set end [expr {min([lindex $gap 0], $xmax)}]
      if {$end - $start >= $width} {
        set x [expr {min(max($tx - $width / 2, $start), $end - $width)}]
        set x [expr {$xmin + (($x - $xmin) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x + $width <= $end} {
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
        }
      }
      set start [expr {max($start, [lindex $gap 1])}]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# A cell on the nearest free sites
# ----------------------------------------------------------------------------

# Fillers under the cell are removed; returns the distance from the target
# and the removed fillers' names
proc place_on_sites {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set spot [nearest_sites $width $tx $ty]
  if {$spot eq ""} {
    error "ECO: no free sites for [$inst getName] near ([expr {$tx / $::dbu}], [expr {$ty / $::dbu}])"
  }
  lassign $spot cost x y orient

  set removed {}
  set kept {}
  foreach entry [dict get $::occupied $y] {
    lassign $entry left right kind filler
    if {$kind eq "filler" && $left < $x + $width && $right > $x} {
      lappend removed [$filler getName]
      $filler setDoNotTouch 0
      odb::dbInst_destroy $filler
    } else {
      lappend kept $entry
    }
  }
  lappend kept [list $x [expr {$x + $width}] cell $inst]
  dict set ::occupied $y $kept

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $cost $removed]
}

# One line of a placement table
proc placed_row {inst cost removed} {
  set box [$inst getBBox]
  return [format "%s\t%s\t%.3f\t%.3f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double($cost) / $::dbu}] [join $removed ,]]
}
