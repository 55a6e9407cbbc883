# ============================================================================
# pins.tcl : port placement of bfrm_top by edge
# ============================================================================

source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Nearest track of the pin layers (M4 rows and M5 columns share offset and pitch)
proc on_track {value} {
  set steps [expr {round(($value - $::pin_track_offset) / $::pin_track_pitch)}]
  expr {round(($::pin_track_offset + $steps * $::pin_track_pitch) * 1000) / 1000.0}
}

# Ports by name pattern, bus bits from the highest down
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary -decreasing $names]
}

# ----------------------------------------------------------------------------
# Bottom edge: lanes under their partition pins
# ----------------------------------------------------------------------------

# Each lane port lands exactly under the partition pin that its net reaches,
# on that pin's layer, so that the connection is one straight wire
set lane_ports 0
foreach port [ports_matching lane_*] {
  set bterm [$block findBTerm $port]
  set target {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set target $iterm
    }
  }
  if {$target eq {}} {
    error "$port reaches no partition pin"
  }
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box   [$target getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list $width $pin_depth]

  # The lane clocks go straight up to their partition pins, whose trees
  # start there; data and resets get a port buffer in the rows below
  if {[string match lane_clk_* $port]} {
    [$bterm getNet] setDoNotTouch 1
  }
  incr lane_ports
}
puts "Placed $lane_ports lane ports under their partition pins"

# ----------------------------------------------------------------------------
# Top edge: core clock at the centre, pointer processor and defect flags
# ----------------------------------------------------------------------------

# pp_data runs from bit 31 to bit 0, left to right, across the clock pin
set pp_data        [ports_matching pp_data*]
set left_of_clock  [concat \
  [ports_matching dfct_los*] [ports_matching dfct_line_oof] [ports_matching dfct_lof] \
  [lrange $pp_data 0 15] \
  [ports_matching pp_sof] [ports_matching pp_j0] [ports_matching pp_valid] [ports_matching core_rst_n]]
set right_of_clock [concat \
  [lrange $pp_data 16 end] \
  [ports_matching dfct_oof*] [ports_matching dfct_loc*]]

set centre  [on_track [expr {$die_width / 2.0}]]
set y       [expr {$die_height - $pin_depth / 2}]
set size    [list $pin_width $pin_depth]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre $y] -pin_size $size
set x [expr {$centre - [llength $left_of_clock] * $pin_pitch_top}]
foreach port $left_of_clock {
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] -pin_size $size
  set x [expr {$x + $pin_pitch_top}]
}
set x [expr {$centre + $pin_pitch_top}]
foreach port $right_of_clock {
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] -pin_size $size
  set x [expr {$x + $pin_pitch_top}]
}

# ----------------------------------------------------------------------------
# Left edge: scan at the strip's height, the AHB slave below
# ----------------------------------------------------------------------------

# Scan nets run east along the strip to the partitions' top edges, so their
# pins come first from the top. The AHB pins follow down the side margin,
# which holds the AHB block.
set left_side [concat \
  [ports_matching scan_mode] [ports_matching scan_en] \
  [ports_matching scan_in*] [ports_matching scan_out*] \
  [ports_matching hclk] [ports_matching hresetn] \
  [ports_matching ahb_hsel] [ports_matching ahb_htrans*] [ports_matching ahb_hwrite] \
  [ports_matching ahb_hsize*] [ports_matching ahb_hready] [ports_matching ahb_haddr*] \
  [ports_matching ahb_hwdata*] [ports_matching ahb_hrdata*] \
  [ports_matching ahb_hreadyout] [ports_matching ahb_hresp]]

# Where the level sets left_pin_top, the column starts there instead of at
# the core's top edge
set core [$block getCoreArea]
set left_top [expr {[info exists left_pin_top] ? $left_pin_top : [$core yMax] / double($dbu)}]
set y [on_track [expr {$left_top - $pin_pitch_left}]]
foreach port $left_side {
  place_pin -pin_name $port -layer $pin_layer_horizontal -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $pin_width]
  set y [expr {$y - $pin_pitch_left}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

write_db $::env(STAGE_OUT)
