# ============================================================================
# clock_report.tcl : core clock arrivals by sink group
# ============================================================================

# ----------------------------------------------------------------------------
# Partition clock latency from its view
# ----------------------------------------------------------------------------

# The partition's registers are clocked later than its core_clk pin by the
# max_clock_tree_path of its view, which the timer keeps to itself.
# Returns the rise table's index and values for one corner.
proc partition_clock_table {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "$liberty has no core_clk pin"
  }
  set pin_text [string range $text $start end]
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"\)}
  if {![regexp $pattern $pin_text -> template values]} {
    error "$liberty has no clock latency on core_clk"
  }
  set template_text [string range $text [string first "lu_table_template($template)" $text] end]
  if {![regexp {index_1\("([^"]*)"\)} $template_text -> index]} {
    error "$liberty has no template $template"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# ----------------------------------------------------------------------------
# Arrivals by group
# ----------------------------------------------------------------------------

# Late rising arrival at each core clock sink of the top, partitions' own
# registers counted at their pin plus the view's latency
proc core_clock_groups {partition_liberty late_derate} {
  set table [partition_clock_table $partition_liberty]
  set groups [dict create]

  foreach pin [get_pins u_lane_pair_*/core_clk] {
    set slew [get_property $pin slew_max]
    set arrival [expr {[get_property $pin arrival_max_rise] + \
      $late_derate * [interpolate $table $slew]}]
    dict lappend groups partitions $arrival
  }

  foreach pin [get_pins {u_dsk_ram_*.u_dsk_ram/*clk}] {
    dict lappend groups srams [get_property $pin arrival_max_rise]
  }

  # Port registers: those that drive the pointer and defect outputs
  set port_registers [dict create]
  foreach cell [get_fanin -to [get_ports {pp_* dfct_*}] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }

  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    # The SRAM's view does not mark it as a macro
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::sram_master} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[regexp {^u_col_slice_} $name]} {
      dict lappend groups slices $arrival
    } else {
      dict lappend groups registers $arrival
    }
    if {[dict exists $port_registers $name]} {
      dict lappend groups ports $arrival
    }
  }
  return $groups
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Table of the groups, the skew over every sink and the port registers'
# distance from the mean arrival at the top's own registers
proc report_core_clock {channel partition_liberty late_derate} {
  set groups [core_clock_groups $partition_liberty $late_derate]
  puts $channel [format "%-11s %6s %10s %10s %10s" group sinks "min (ps)" "mean (ps)" "max (ps)"]
  set all {}
  foreach group {partitions srams registers slices ports} {
    if {![dict exists $groups $group]} {
      puts $channel [format "%-11s %6d" $group 0]
      continue
    }
    set values [dict get $groups $group]
    puts $channel [format "%-11s %6d %10.1f %10.1f %10.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    if {$group ne "ports"} {
      lappend all {*}$values
    }
  }
  set own [concat [dict get $groups registers] [dict get $groups slices]]
  set own_mean [mean $own]
  set ports [dict get $groups ports]
  set port_offset [tcl::mathfunc::max \
    [expr {[tcl::mathfunc::max {*}$ports] - $own_mean}] \
    [expr {$own_mean - [tcl::mathfunc::min {*}$ports]}]]
  puts $channel [format "insertion %.1f ps, skew %.1f ps over every core sink" \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $channel [format "port registers within %.1f ps of the mean arrival %.1f ps" \
    $port_offset $own_mean]
}

# ----------------------------------------------------------------------------
# Hold at the SRAM inputs
# ----------------------------------------------------------------------------

# Worst hold slack of each SRAM's input pins by bus, and how many pins lie
# under the margin that hold repair keeps
proc report_sram_hold {channel margin} {
  puts $channel [format "%-22s %-9s %6s %12s %10s" sram bus pins "worst (ps)" "under"]
  foreach cell [lsort [lmap cell [get_cells -filter "ref_name == $::sram_master"] {get_full_name $cell}]] {
    foreach bus {wdata_in wmask_in waddr_in raddr_in wen_in ren_in} {
      set pins [get_pins $cell/$bus*]
      set worst 1e30
      set under 0
      foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF"} {
          continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < $margin} {
          incr under
        }
      }
      puts $channel [format "%-22s %-9s %6d %12.1f %10d" $cell $bus [llength $pins] $worst $under]
    }
  }
}
