# Latest arrival of scan_en at the test enable of every clock gate, at one corner
# A release with constraints of its own names their folder (SDC_DIR).
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}
# of a routed layout. No mode times this path, since both hold scan_en constant,
# so the enable is freed here and the arrival read from the port.
set corner $::env(ARRIVAL_CORNER)
set report_file $::env(ARRIVAL_REPORT)
source flow/back/load.tcl
source flow/back/parasitics.tcl

define_corners $corner
foreach file [corner_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty -corner $corner $file
}
read_db $::env(ARRIVAL_DESIGN)
read_routed_parasitics $::env(ARRIVAL_SPEF) $corner $sdc_dir/dmu_shift.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  utl::error FLW 402 "no clock gate in the design"
}
set rows {}
foreach pin [get_pins -of_objects $gates -filter "name == SE"] {
  set paths [find_timing_paths -from [get_ports scan_en] -through $pin -path_delay max -unconstrained]
  if {[llength $paths] == 0} {
    utl::error FLW 403 "no path from scan_en to [get_full_name $pin]"
  }
  lappend rows [list [get_property [lindex $paths 0] arrival] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set out [open $report_file w]
puts $out [format "scan_en to the test enable of %d clock gates at the %s corner, latest first (ps)" [llength $rows] $corner]
foreach row [lrange $rows 0 9] {
  puts $out [format "%8.1f  %s" {*}$row]
}
close $out
puts [format "SCAN ENABLE ARRIVAL %d gates, latest %.1f ps" [llength $rows] [lindex $rows 0 0]]
