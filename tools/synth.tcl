# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# Settings from make
set top        $env(SYNTH_TOP)
set rtl_files  $env(SYNTH_RTL)
set sdc_file   $env(SYNTH_SDC)
set out_dir    $env(SYNTH_OUT)
set threads    $env(THREADS)
set lib_dir    $env(PLATFORM_DIR)/lib/NLDM
set lef_dir    $env(PLATFORM_DIR)/lef
set vt_list    $env(SYNTH_VT)

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set macro_libs  [setting SYNTH_MACRO_LIBS]
set blackboxes  [setting SYNTH_BLACKBOXES]
set parameters  [setting SYNTH_PARAMETERS]
set defines     [setting SYNTH_DEFINES]
set resets      [setting SYNTH_RESETS]
set sdc_dir     [setting SYNTH_SDC_DIR]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only; the first Vt sets the units, the macros come last
foreach vt $vt_list {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Flops without a scan twin, scan flops (swapped in after the floorplan)
# and the platform's weak cells
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*
  SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers pair one to one with the RTL, for the sign-off check of
# register names, and each stores the value of its RTL variable
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$resets ne ""} {
  set_reset_inputs $resets
}

set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach define $defines {
  lappend read_options -define $define
}
read_rtl {*}$read_options {*}$rtl_files
link_design
# The constraints source their pieces from constraints/ and the sign-off
# SDC procedures from their own folder, so both folders must be readable.
set sdc_options [list -read_dir constraints]
if {$sdc_dir ne ""} {
  lappend sdc_options -read_dir $sdc_dir
}
read_sdc {*}$sdc_options $sdc_file

# Clock gates stay, also one whose enable is tied.  The query warns once
# (SDC-002) that registers have no cell yet, which does not concern gates.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results                     > $out_dir/results.rpt
report_estimate -path_count 4      > $out_dir/estimate.rpt
report_cell_usage -flat            > $out_dir/cells.rpt
report_checks -path_count 20       > $out_dir/paths.rpt
write_register_record -flat          $out_dir/registers.tsv
write_netlist -flat                  $out_dir/netlist.v
