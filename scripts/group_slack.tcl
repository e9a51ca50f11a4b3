# Worst setup slack into and out of each group of registers, at one corner of a
# A release with constraints of its own names their folder (SDC_DIR).
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}
# routed layout. Groups are given as name patterns of the registers.
set corner $::env(GROUP_CORNER)
set design $::env(GROUP_DESIGN)
set report_file $::env(GROUP_REPORT)
set groups $::env(GROUP_PATTERNS)
set constraints $sdc_dir/dmu_func.sdc
source flow/back/load.tcl
source flow/back/parasitics.tcl

define_corners $corner
foreach file [corner_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty -corner $corner $file
}
read_db $design
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_routed_parasitics $::env(GROUP_SPEF) $corner $constraints

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set out [open $report_file w]
puts $out [format "%-44s %6s %10s %10s" group flops into_ps from_ps]
foreach pattern $groups {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    close $out
    utl::error FLW 401 "no register matches $pattern"
  }
  set data_pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  set clock_pins [get_pins -quiet -of_objects $cells -filter "name == CLK"]
  set into [worst [find_timing_paths -path_delay max -to $data_pins -group_path_count 1]]
  set from [worst [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1]]
  puts $out [format "%-44s %6d %10.1f %10.1f" $pattern [llength $cells] $into $from]
}
close $out
puts "GROUP SLACK DONE"
