# ============================================================================
# eco_netlist.tcl : netlist changes of an ECO on the routed top
# ============================================================================

set skip_constraints 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set changes {}

# ----------------------------------------------------------------------------
# Netlist edits, each logged to the change list
# ----------------------------------------------------------------------------

proc log_change {kind name detail} {
  lappend ::changes [list $kind $name $detail]
}

# Names in the database escape bus brackets
proc eco_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc eco_net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc eco_driver {inst pin} {
  foreach iterm [[eco_net_of $inst $pin] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: the net at [$inst getName]/$pin has no cell driver"
}

# The one load of a net that is a given cell on a given pin
proc eco_load {net master pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] getName] eq $master} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] loads $master/$pin on [$net getName], 1 expected"
  }
  return [lindex $found 0]
}

# The net behind the input buffer of a port
proc eco_port_buffer_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "ECO: port $port drives [llength $buffers] buffers, 1 expected"
  }
  return [eco_net_of [lindex $buffers 0] Y]
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name exists already"
  }
  log_change add_cell $name $master_name
  return $inst
}

proc eco_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  log_change connect "[$inst getName]/$pin" [$net getName]
}

proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  log_change reconnect "[$inst getName]/$pin" "[$old getName] -> [$net getName]"
}

proc eco_output {name inst pin} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  log_change add_net $name ""
  eco_connect $inst $pin $net
  return $net
}

# ----------------------------------------------------------------------------
# Spare cells of the base layout
# ----------------------------------------------------------------------------

# A spare keeps its cell and place. Its inputs leave their tie nets, which
# are routed again whole, and it takes the name of the register or gate
# that it becomes, so that equivalence and the crossing checks find it.
set used_spares {}

proc eco_spare {spare name} {
  if {![string match spare_* $spare]} {
    error "ECO: $spare is not a spare cell"
  }
  # The base layout holds spare gates and tie nets dont_touch against
  # repair; the tie nets keep it for the spares left on them
  set inst [eco_inst $spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      if {![string match spare_*_lo* [$net getName]]} {
        error "ECO: $spare/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
      }
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      log_change free "$name/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
  if {![$inst rename $name]} {
    error "ECO: $spare cannot take the name $name"
  }
  log_change use_spare $spare $name
  lappend ::used_spares $inst $spare
  return $inst
}

# ----------------------------------------------------------------------------
# Registers: scan flops on their neighbour's clock leaf and chain
# ----------------------------------------------------------------------------

# The new flop takes the clock net and scan enable of its neighbour on the
# same stage, and enters the neighbour's chain right behind it: its scan
# input is the neighbour's output, and the flop that followed the
# neighbour now shifts from the new one.
set chain_inserts {}

proc eco_register {name neighbour output_name} {
  set reg [eco_cell $name [[$neighbour getMaster] getName]]
  return [eco_chain_splice $reg $neighbour $output_name]
}

# A spare flop joins its neighbour's leaf and chain in the same way
proc eco_spare_register {spare name neighbour output_name} {
  set reg [eco_spare $spare $name]
  if {[[$reg getMaster] getName] ne [[$neighbour getMaster] getName]} {
    error "ECO: $spare is not the cell of its neighbour [$neighbour getName]"
  }
  return [eco_chain_splice $reg $neighbour $output_name]
}

proc eco_chain_splice {reg neighbour output_name} {
  set name [$reg getName]
  eco_connect $reg CLK [eco_net_of $neighbour CLK]
  eco_connect $reg SE [eco_net_of $neighbour SE]

  set chain_net [eco_net_of $neighbour QN]
  set followers {}
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend followers [$iterm getInst]
    }
  }
  if {[llength $followers] != 1} {
    error "ECO: [$neighbour getName] feeds [llength $followers] scan inputs, 1 expected"
  }
  eco_connect $reg SI $chain_net
  set output [eco_output $output_name $reg QN]
  eco_reconnect [lindex $followers 0] SI $output
  lappend ::chain_inserts [string map {\\ {}} [$neighbour getName]] [string map {\\ {}} $name]

  return $reg
}

# The register's true output, from an inverter on QN

proc eco_inverter {cell_name net_name reg} {
  set inverter [eco_cell $cell_name INVx1_ASAP7_75t_R]
  eco_connect $inverter A [eco_net_of $reg QN]
  return [eco_output $net_name $inverter Y]
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

# Masters and places of the start, against which a metal-only change is
# held after routing
set places [open [file dirname $::env(STAGE_OUT)]/cell_places_start.tsv w]
puts $places "# generated by eco/scripts/eco_netlist.tcl from the start's database"
puts $places "# master\tx\ty\torientation"
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $places "[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
}
close $places

source $::env(ECO_PATCH)

# Every input of a used spare must be driven by the change
foreach {inst spare} $used_spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "ECO: [$inst getName]/[[$iterm getMTerm] getName] (spare $spare) is left open"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chain table and change list
# ----------------------------------------------------------------------------

set stage_dir [file dirname $::env(STAGE_OUT)]
set start_chains [open [file dirname $stage_in]/scan_chains_start.tsv]
set rows {}
foreach line [split [read $start_chains] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend rows [split $line \t]
}
close $start_chains

set chains [open $stage_dir/scan_chains.tsv w]
puts $chains "# generated by eco/scripts/eco_netlist.tcl from the start's table"
puts $chains "# chain\tclock\tposition\tinstance"
set position 0
set last_chain ""
foreach row $rows {
  lassign $row chain clock - inst
  if {$chain ne $last_chain} {
    set position 0
    set last_chain $chain
  }
  puts $chains "$chain\t$clock\t$position\t$inst"
  incr position
  # A new flop may itself be followed by another
  while {[dict exists $chain_inserts $inst]} {
    set inst [dict get $chain_inserts $inst]
    puts $chains "$chain\t$clock\t$position\t$inst"
    incr position
  }
}
close $chains

set dbu [$block getDbUnitsPerMicron]
set table [open $stage_dir/used_spares.tsv w]
puts $table "# generated by eco/scripts/eco_netlist.tcl from $::env(ECO_PATCH)"
puts $table "# instance\tmaster\tx\ty\tspare"
foreach {inst spare} $used_spares {
  lassign [$inst getLocation] x y
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $spare]
}
close $table

set list [open $stage_dir/changes.tsv w]
puts $list "# generated by eco/scripts/eco_netlist.tcl from $::env(ECO_PATCH)"
puts $list "# change\tobject\tdetail"
foreach change $changes {
  puts $list [join $change \t]
}
close $list
puts "ECO: [llength [lsearch -all -index 0 $changes use_spare]] spares used,\
  [llength [lsearch -all -index 0 $changes add_cell]] cells and\
  [llength [lsearch -all -index 0 $changes add_net]] nets added,\
  [llength [lsearch -all -index 0 $changes reconnect]] pins reconnected"

write_db $::env(STAGE_OUT)
