# ============================================================================
# load_flat.tcl : flat netlist, parasitics and constraints of one level
# ============================================================================

set level       $::env(TIMING_LEVEL)
set corner      $::env(TIMING_CORNER)
set mode        $::env(TIMING_MODE)
set partition   bfrm_lane_pair
set netlist_dir $::env(TIMING_NETLISTS)
set top_dir     $::env(TIMING_TOP_RESULT)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag  [dict get {ss SS ff FF} $corner]

# A missing input stops the session, so that no check passes on it
proc require {path} {
  if {![file readable $path]} {
    puts "MISSING $path"
    exit 2
  }
  return $path
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  read_liberty [require $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [require $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib.gz]
  }
}

# The SRAM has a typical view only, which serves both corners
if {$level ne $partition} {
  read_liberty [require $lib_dir/$::env(TIMING_SRAM).lib]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Filler and tap cells have no Liberty and become empty boxes. The top's
# files are those of the routed top that the check was given.
set level_dir [expr {$level eq $partition ? "$netlist_dir/$partition" : $top_dir}]
read_verilog [require $netlist_dir/$partition/final.v]
if {$level ne $partition} {
  read_verilog [require $level_dir/final.v]
}
link_design $level

read_spef [require $level_dir/final.spef]
set partition_instances {}
if {$level ne $partition} {
  set partition_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {![llength $partition_instances]} {
    puts "MISSING instances of $partition in $level"
    exit 2
  }
  foreach instance $partition_instances {
    read_spef -path $instance [require $netlist_dir/$partition/final.spef]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets in the constraints count from the mean clock arrival, which
# the sign-off command's SDC procedures find only once the clock tree is
# marked as built. Both tops read the constraints of bfrm_top.
set ::clock_tree_built 1
set constraint_dir [expr {$level eq $partition ? "$::env(DESIGN_HOME)/constraints" \
                            : $::env(TIMING_TOP_CONSTRAINTS)}]
set constraint_name [expr {$level eq $partition ? $partition : "bfrm_top"}]
read_sdc [require $constraint_dir/$mode/$constraint_name.sdc]

# The partitions' crossings and reset bounds live in their own constraints,
# which name cells inside the partition, so each instance gets them again
if {[llength $partition_instances]} {
  source [file join [file dirname [info script]] partition_exceptions.tcl]
}

set_propagated_clock [all_clocks]
