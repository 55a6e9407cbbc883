# ============================================================================
# flat_view.tcl : one corner's Liberty of the routed top, flat
# ============================================================================

# The view is written from both levels' netlists and parasitics, so that
# the paths inside the partitions are timed as routed and not through
# their own views. One corner is loaded, because with several the view
# takes the slow corner's clock-to-output at every corner.
source $::env(LEVEL_SETTINGS)

set platform   $::env(PLATFORM_DIR)
set corner     $::env(CORNER)
set corner_tag [dict get {ss SS ff FF tt TT} $corner]
set lib_dir    $platform/lib/NLDM
set partition  $partition_master
set build_root [file dirname $::env(BUILD_DIR)]

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib.gz
  }
}

# The SRAM has a typical view only, which serves every corner
read_liberty $sram_lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $build_root/$partition/final.v
read_verilog $::env(STAGE_IN)
link_design $design_top

read_spef [file rootname $::env(STAGE_IN)].spef
set partition_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {[llength $partition_instances] != $partition_count} {
  error "found [llength $partition_instances] instances of $partition, expected $partition_count"
}
foreach instance $partition_instances {
  read_spef -path $instance $build_root/$partition/final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# After the parasitics, so that the port budgets count from the mean clock
# arrival of the extracted trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The partitions' own crossings, inside every instance
foreach instance $partition_instances {
  current_instance $instance
  source constraints/common/${partition}_crossings.sdc
  current_instance
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

write_timing_model -library_name [file rootname [file tail $::env(STAGE_OUT)]] \
  -cell_name $design_top $::env(STAGE_OUT)
