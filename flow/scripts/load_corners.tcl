# ============================================================================
# load_corners.tcl : a saved step in every repair mode and corner
# ============================================================================

source $::env(LEVEL_SETTINGS)

set platform   $::env(PLATFORM_DIR)
set build_dir  $::env(BUILD_DIR)
set stage_in   $::env(STAGE_IN)
set lib_dir    $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty of every repair corner
# ----------------------------------------------------------------------------

foreach corner $repair_corners {
  set corner_tag [dict get {ss SS ff FF tt TT} $corner]
  set corner_libs($corner) {}
  foreach vt $vt_flavours {
    lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib.gz
    }
  }
  lappend corner_libs($corner) {*}$macro_libs($corner)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

read_db $stage_in

# ----------------------------------------------------------------------------
# Constraints of every mode
# ----------------------------------------------------------------------------

# The layout's own constraints are mode func. Shift mode times the tester's
# port budgets and the reset bypass, which func leaves out, so hold is
# repaired in both.
set repair_modes [concat func [dict keys $extra_modes]]

proc read_mode_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
  foreach {mode sdc} $::extra_modes {
    read_sdc -mode $mode $sdc
  }
  foreach mode $::repair_modes {
    set_mode $mode
    foreach cell $::typical_only_cells {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
      set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$cell]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

read_mode_constraints
foreach mode $repair_modes {
  foreach corner $repair_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
set_mode func

source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Worst slack of each group in every scene
proc report_scenes {} {
  foreach mode $::repair_modes {
    foreach corner $::repair_corners {
      puts "scene ${mode}_$corner"
      report_checks -path_delay min_max -scenes ${mode}_$corner -format slack_only
    }
  }
}
