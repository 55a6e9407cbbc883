# ============================================================================
# floorplan.tcl : lane-pair pins and placement regions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins stand where release 1.3 placed them, which the top's lane ports and
# its routes follow, so a change of the netlist moves none of them
set placed_ports {}
set places [open $pin_places]
foreach line [split [read $places] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$block getTech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus PLACED
  lappend placed_ports $name
}
close $places

# Every port must have a place
set missing {}
foreach port [get_ports *] {
  if {[lsearch -exact $placed_ports [get_full_name $port]] < 0} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  error "ports without a place: $missing"
}

# ----------------------------------------------------------------------------
# Cells of each clock domain
# ----------------------------------------------------------------------------

# Registers by clock, logic by the registers it feeds or launches from
set taken [dict create]
set domain_area [dict create]
set domain_members [dict create]
set all_register_names [dict create]
foreach cell [all_registers -cells] {
  dict set all_register_names [get_full_name $cell] 1
}
foreach {name clock side} $place_regions {
  set registers [all_registers -clock [get_clocks $clock] -cells]
  set cone [get_fanin -to [all_registers -clock [get_clocks $clock] -data_pins] -only_cells]

  # Logic from these registers into those of another clock, such as an
  # elastic buffer's read multiplexer, stays beside its launching registers,
  # so that only its narrow result crosses the partition
  set other_data {}
  foreach {other other_clock other_side} $place_regions {
    if {$other_clock ne $clock} {
      lappend other_data {*}[all_registers -clock [get_clocks $other_clock] -data_pins]
    }
  }
  set feeds_other [dict create]
  foreach cell [get_fanin -to $other_data -only_cells] {
    dict set feeds_other [get_full_name $cell] 1
  }
  foreach cell [get_fanout -from [all_registers -clock [get_clocks $clock] -output_pins] -only_cells] {
    set cell_name [get_full_name $cell]
    if {[dict exists $feeds_other $cell_name] && ![dict exists $all_register_names $cell_name]} {
      lappend cone $cell
    }
  }
  set area 0.0
  set members {}
  foreach cell [concat $registers $cone] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [dict exists $taken [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict set taken [$inst getName] $name
    lappend members $inst
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set domain_members $name $members
  dict set domain_area $name $area
}

# Regions are closed to cells of no region, so what feeds no register
# (ties, port logic) goes with the last region
set last [lindex $place_regions end-2]
set members [dict get $domain_members $last]
set area [dict get $domain_area $last]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $taken [$inst getName]] || [$master isBlock] || ![$master isCore]} {
    continue
  }
  lappend members $inst
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict set domain_members $last $members
dict set domain_area $last $area

# ----------------------------------------------------------------------------
# Regions from the data flow
# ----------------------------------------------------------------------------

# Lanes rise from their pins in the two halves, the core side takes the
# strip along the top edge in proportion to its share of the cell area
set total 0.0
foreach {name area} $domain_area {
  set total [expr {$total + $area}]
}
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set core_rows  [expr {([$core yMax] - [$core yMin]) / $row_height}]
foreach {name clock side} $place_regions {
  if {$side eq "top"} {
    set share [expr {[dict get $domain_area $name] / $total}]
    set strip_rows [expr {max($region_least_rows, int(ceil($share * $core_rows)))}]
  }
}
set strip_bottom [expr {[$core yMax] - $strip_rows * $row_height}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

foreach {name clock side} $place_regions {
  switch $side {
    left   {set box [list [$core xMin] [$core yMin] $middle $strip_bottom]}
    right  {set box [list $middle [$core yMin] [$core xMax] $strip_bottom]}
    top    {set box [list [$core xMin] $strip_bottom [$core xMax] [$core yMax]]}
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  foreach inst [dict get $domain_members $name] {
    $region addInst $inst
  }
  puts [format "region %-6s %-11s %6d cells %8.1f um2  box %s um" $name $clock \
    [llength [dict get $domain_members $name]] [dict get $domain_area $name] \
    [lmap coordinate $box {format %.2f [expr {double($coordinate) / $dbu}]}]]
}
