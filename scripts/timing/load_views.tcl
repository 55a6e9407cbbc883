# ============================================================================
# load_views.tcl : top netlist on the partition's timing views
# ============================================================================

set level       $::env(TIMING_LEVEL)
set corner      $::env(TIMING_CORNER)
set mode        $::env(TIMING_MODE)
set partition   bfrm_lane_pair
set top_dir     $::env(TIMING_TOP_RESULT)
set view_dir    $::env(TIMING_VIEWS)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag  [dict get {ss SS ff FF} $corner]

proc require {path} {
  if {![file readable $path]} {
    puts "MISSING $path"
    exit 2
  }
  return $path
}

# ----------------------------------------------------------------------------
# Liberty of one corner, SRAM and partition views
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  read_liberty [require $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [require $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib.gz]
  }
}
read_liberty [require $lib_dir/$::env(TIMING_SRAM).lib]
read_liberty [require $view_dir/${partition}_${corner}.lib]

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

read_verilog [require $top_dir/final.v]
link_design $level
read_spef [require $top_dir/final.spef]

set ::clock_tree_built 1
read_sdc [require $::env(TIMING_TOP_CONSTRAINTS)/$mode/bfrm_top.sdc]
set_propagated_clock [all_clocks]
