# ============================================================================
# common.tcl : common procedures of the bfrm_top stage scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Nanometre rounding keeps sums of snapped values on the grid
proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
}

proc snap_down {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Left and right edge of every M7 band: one band in each whole band period
# of the die, placed symmetrically about the die's vertical centre line
proc band_edges {die_width} {
  set count [expr {int(floor($die_width / $::band_period + 1e-6))}]
  set first [expr {$die_width / 2.0 - ($count - 1) / 2.0 * $::band_period}]
  set bands {}
  for {set index 0} {$index < $count} {incr index} {
    set centre [expr {$first + $index * $::band_period}]
    lappend bands [list \
      [expr {round(($centre - $::band_width / 2.0) * 1000) / 1000.0}] \
      [expr {round(($centre + $::band_width / 2.0) * 1000) / 1000.0}]]
  }
  return $bands
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name"
  }
  return $found
}

# Lane-pair number of a partition or of an SRAM: the last number in the
# instance's name (u_lane_pair_3, u_dsk_ram_3.u_dsk_ram)
proc instance_index {name} {
  set numbers [regexp -all -inline {\d+} $name]
  return [lindex $numbers end]
}

proc compare_by_index {a b} {
  expr {[instance_index [$a getName]] - [instance_index [$b getName]]}
}
