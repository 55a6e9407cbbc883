# ============================================================================
# floorplan.tcl : die, partitions, SRAMs and M7 bands of bfrm_top
# ============================================================================

source flow/scripts/load.tcl
source flow/bfrm_top/common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The row of partitions sets the width: partitions on a pitch of whole
# macro-grid steps, then the die rounded up to whole M7 band periods so
# that the bands take exactly a third of the tracks
set partitions       [instances_of $partition_master]
set partition_master_obj [[lindex $partitions 0] getMaster]
set partition_width  [expr {[$partition_master_obj getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master_obj getHeight] / double($dbu)}]
set partition_pitch  [snap_up [expr {$partition_width + $channel_min}] $macro_grid_x]
set channel_width    [expr {$partition_pitch - $partition_width}]
set row_width        [expr {($partition_count - 1) * $partition_pitch + $partition_width}]
set die_width_bands  [expr {ceil(($row_width + 2 * $side_margin_min) / $band_period) * $band_period}]
set side_margin      [snap_up [expr {($die_width_bands - $row_width) / 2.0}] $macro_grid_x]
set die_width        [expr {$row_width + 2 * $side_margin}]

# Partitions sit in a row just above the lane port buffers. The strip above
# them holds the SRAMs, clear of the partitions and of the core's top edge
# by sram_gap.
set sram_master_obj  [[lindex [instances_of $sram_master] 0] getMaster]
set sram_width       [expr {[$sram_master_obj getWidth] / double($dbu)}]
set sram_height      [expr {[$sram_master_obj getHeight] / double($dbu)}]
set partition_y      [expr {$core_margin + $lane_buffer_gap}]
set sram_y           [snap_up [expr {$partition_y + $partition_height + $sram_gap}] $macro_grid_y]
set core_top         [expr {$core_margin + [snap_up [expr {$sram_y + $sram_height + $sram_gap - $core_margin}] $row_height]}]
set die_height       [expr {$core_top + $core_margin}]
set core_right       [expr {$core_margin + [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site      $site_name
source $platform/openRoad/make_tracks.tcl

puts [format "Die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, side margin %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel_width $side_margin]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Left to right by instance number, lane pins down and core pins up
foreach inst [lsort -command compare_by_index $partitions] {
  set index [instance_index [$inst getName]]
  set x     [expr {$side_margin + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set partition_x($index) $x
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Each SRAM stands upright and centred above its own partition. In R0 its
# M4 pins face west, towards the deskew writer and column slice of the pair,
# which fill the half of the strip west of it.
foreach inst [instances_of $sram_master] {
  set index [instance_index [$inst getName]]
  set x     [snap_down [expr {$partition_x($index) + ($partition_width - $sram_width) / 2.0}] $macro_grid_x]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $sram_orientation -exact
  $inst setPlacementStatus FIRM
  set sram_x($index) $x
}

# The 128x64's M4 supply rails start 0.048 um inside its pin edge, every
# 0.768 um, and vias that the router dropped onto the pins broke M4 spacing
# to them at every SRAM. Where the level sets sram_pin_via_keepout, M5 is
# blocked over the pin edge, so the pins are reached along M4 from the west.
if {[info exists sram_pin_via_keepout]} {
  set m5 [[$block getTech] findLayer M5]
  foreach index [array names sram_x] {
    odb::dbObstruction_create $block $m5 \
      [to_dbu [expr {$sram_x($index) - 0.048}]] [to_dbu $sram_y] \
      [to_dbu [expr {$sram_x($index) + $sram_pin_via_keepout}]] [to_dbu [expr {$sram_y + $sram_height}]]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# SRAM keep-outs, hard, so that global placement leaves the pin edge free
foreach index [array names sram_x] {
  create_blockage -region [list \
    [expr {$sram_x($index) - $keepout_x}]                [expr {$sram_y - $keepout_y}] \
    [expr {$sram_x($index) + $sram_width + $keepout_x}]  [expr {$sram_y + $sram_height + $keepout_y}]]
}

# Channels and the right margin beside the partitions are kept for clock
# branches and repeaters: soft, so that only legalization and repair fill
# them. The left margin holds the AHB block. The strip's rows start above
# the partitions' keep-out.
set strip_bottom [expr {$partition_y + $partition_height + $keepout_y}]
for {set index 0} {$index < $partition_count - 1} {incr index} {
  set left  [expr {$partition_x($index) + $partition_width}]
  set right $partition_x([expr {$index + 1}])
  create_blockage -soft -region [list $left $core_margin $right $strip_bottom]
}
set last_right [expr {$partition_x([expr {$partition_count - 1}]) + $partition_width}]
create_blockage -soft -region [list $last_right $core_margin $core_right $strip_bottom]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Registers with the logic that feeds them, leaving out cells that an
# earlier region took
set taken [dict create]
proc region_members {registers} {
  global block taken
  set cone [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -only_cells]
  set members {}
  foreach cell [concat $registers $cone] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [dict exists $taken [$inst getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    dict set taken [$inst getName] 1
    lappend members $inst
  }
  return $members
}

proc make_region {name boxes members} {
  global block
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  }
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "region %-7s %5d cells  x %7.2f to %7.2f um" $name [llength $members] \
    [lindex $boxes end 0] [lindex $boxes end 2]]
}

# The AHB slave and its register file take the left end: the side margin
# beside partition 0, next to their pins, and the strip above it. Each
# pair's deskew writer and column slice take the strip west of their SRAM,
# from the channel's middle to the SRAM's keep-out.
set host_right $partition_x(0)
make_region host [list \
    [list $core_margin $core_margin [expr {$host_right - $keepout_x}] $strip_bottom] \
    [list $core_margin $strip_bottom $host_right $core_top]] \
  [region_members [all_registers -clock [get_clocks hclk] -cells]]

foreach index [lsort -integer [array names sram_x]] {
  set left [expr {$index == 0 ? $host_right : $partition_x($index) - $channel_width / 2}]
  set registers {}
  foreach cell [all_registers -cells] {
    if {[regexp "^(u_dsk_writer_|u_col_slice_)$index\\." [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  make_region pair_$index [list [list $left $strip_bottom [expr {$sram_x($index) - $keepout_x}] $core_top]] \
    [region_members $registers]
}

# ----------------------------------------------------------------------------
# M7 transmit bands
# ----------------------------------------------------------------------------

# Bands are placed symmetrically about the die centre; no top wire or strap
# may enter them
set band_layer_obj [[$block getTech] findLayer $band_layer]
foreach band [band_edges $die_width] {
  lassign $band left right
  odb::dbObstruction_create $block $band_layer_obj \
    [to_dbu $left] 0 [to_dbu $right] [to_dbu $die_height]
}

write_db $::env(STAGE_OUT)
