# ============================================================================
# inserted_classes.tcl : classes of inserted cells and their chains
# ============================================================================

# ----------------------------------------------------------------------------
# Classes by instance name
# ----------------------------------------------------------------------------

# Names that the flow's steps give the cells they add; anything else that
# is not a filler, tap or end cap came from synthesis
set classes {
  hold               {^hold\d}
  "clock tree"       {^(clkbuf|clkload|sram_clock_buffer|sram_tap_buffer|sram_delay_buffer|sram_repeater|partition_clock_buffer|cts_)}
  "port buffers"     {^(input|output)\d}
  "slew and load"    {^(load_slew|max_length|max_cap|fanout)\d}
  "timing repair"    {^(rebuffer|split|remap|gate_clone|clone|sizeup)\d}
  "scan"             {^scan_}
  spares             {^spare_}
}
set physical {^(FILLER|TAP|PHY_EDGE|DECAP|TAPCELL)}

proc class_of {name} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return synthesis
}

# ----------------------------------------------------------------------------
# Where a hold cell's chain ends
# ----------------------------------------------------------------------------

proc chain_sinks {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found "output port"
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set sink [$load getInst]
      set sink_class [class_of [$sink getName]]
      set inverter [regexp {^(INV|BUF|CKINV)} [[$sink getMaster] getName]]
      if {($inverter || $sink_class in {hold "port buffers" "slew and load" "timing repair"})
          && $depth < 64} {
        lappend found {*}[chain_sinks $sink [expr {$depth + 1}]]
        continue
      }
      set master [[$sink getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[[$sink getMaster] isBlock]} {
        regsub -all {[\[\]0-9_]+$} $pin {} port
        lappend found "$master $port"
      } elseif {[regexp {DFF|SDF} $master]} {
        lappend found "register $pin"
      } else {
        lappend found "logic"
      }
    }
  }
  return $found
}

# Where it starts: a port, a block's pin, a register or other logic
proc chain_source {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      regsub -all {[\[\]0-9_]+$} [$bterm getName] {} port
      return "port $port"
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set inverter [regexp {^(INV|BUF|CKINV)} [[$source getMaster] getName]]
      if {($inverter || [class_of [$source getName]] in {hold "port buffers" "slew and load" "timing repair"})
          && $depth < 64} {
        return [chain_source $source [expr {$depth + 1}]]
      }
      set master [[$source getMaster] getName]
      if {[[$source getMaster] isBlock]} {
        regsub -all {[\[\]0-9_]+$} [[$driver getMTerm] getName] {} port
        return "$master $port"
      }
      if {[regexp {DFF|SDF} $master]} {
        return register
      }
      return logic
    }
  }
  return unknown
}
