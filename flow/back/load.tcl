# STAGE DATABASES
# The back end times setup at the slow corner and hold at the fast one, so it
# reads the libraries for both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

proc corner_liberty {corner} {
  global lib_dir
  set files [list $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  # the SRAM has a typical view only, used at both corners
  lappend files $lib_dir/fakeram_256x128.lib
  return $files
}

proc load_stage {stage {corners {slow fast}} {constraints ""}} {
  global build_dir sdc_file platform
  if {$constraints == ""} {
    set constraints $sdc_file
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty [dict get {slow SS typical TT fast FF} $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $build_dir/$stage.odb
  if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
  }
  # Port budgets count from the mean clock arrival once the tree stands.
  set ::clock_tree_built [expr {$stage ni {floorplan scan placed}}]
  read_sdc $constraints
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*}
  source flow/rules/padding.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# CONSTRAINTS OF A PASS
# Stages time the functional mode, in which the scan inputs reach no flop. The shift
# constraints beside the functional ones replace them for a hold repair of their own.
set shift_sdc_file [file join [file dirname $sdc_file] dmu_shift.sdc]

proc use_constraints {file} {
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# The enable is constant in both modes, which hides its tree from the repairs, so
# slew and load on it are repaired with the enable free.
proc repair_scan_enable {margin} {
  global sdc_file
  unset_case_analysis [get_ports scan_en]
  repair_design -case_ports -slew_margin $margin
  use_constraints $sdc_file
}
