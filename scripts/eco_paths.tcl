# Worst setup and hold slack of the paths into the ECO's registers, at one mode and corner.
# A release with constraints of its own names their folder (SDC_DIR).
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
source flow/back/load.tcl
source flow/back/parasitics.tcl
define_corners $corner
foreach file [corner_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty -corner $corner $file
}
read_db $::env(REPORT_DESIGN)
read_routed_parasitics $::env(REPORT_SPEF) $corner $sdc_dir/dmu_$mode.sdc

# ENDPOINTS
# A later ECO names its own groups in REPORT_GROUPS.
set groups {
  "late count"           {u_cdc.late_count*}
  "late Gray register"   {u_cdc.late_gray*}
  "late synchronizers"   {u_apb.g_late_sync*}
  "read data 15:8"       {u_apb.apb_prdata\[8\]* u_apb.apb_prdata\[9\]* u_apb.apb_prdata\[1?\]*}
}
if {[info exists ::env(REPORT_GROUPS)]} {
  set groups $::env(REPORT_GROUPS)
}
foreach {label patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern/D] {
      lappend pins $pin
    }
    foreach pin [get_pins -quiet $pattern/SI] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no endpoint matches $label"
  }
  set line [format "%-6s %-8s %-20s %3d pins" $mode $corner $label [llength $pins]]
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1] 0]
    if {$path == ""} {
      append line [format "  %s none" $side]
    } else {
      append line [format "  %s %8.2f ps" [expr {$side == "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
  }
  puts "ECO PATHS $line"
}
