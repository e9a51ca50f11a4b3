# A release with constraints of its own names their folder (SDC_DIR).
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set design $::env(REPORT_DESIGN)
set report_file $::env(REPORT_FILE)
set constraints $sdc_dir/dmu_$mode.sdc
if {[info exists ::env(REPORT_SDC)]} {
  set constraints $::env(REPORT_SDC)
}
set endpoint_count 20
source flow/back/load.tcl
source flow/back/parasitics.tcl

# ONE CORNER
# Each mode and corner is timed in a session of its own, as sign-off does, so that
# the port budgets and clock latencies see one corner only.
define_corners $corner
foreach file [corner_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty -corner $corner $file
}
if {[file extension $design] == ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $design
} else {
  read_db $design
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
if {[info exists ::env(REPORT_SPEF)]} {
  read_routed_parasitics $::env(REPORT_SPEF) $corner $constraints
} else {
  set ::clock_tree_built 1
  use_constraints $constraints
}

# WORST ENDPOINTS
proc worst_endpoints {side count} {
  set rows {}
  set seen {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    lappend rows [list [get_property $path slack] $endpoint [get_full_name [get_property $path startpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set text ""
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set rows [worst_endpoints $side $endpoint_count]
  if {[llength $rows] == 0 || ![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "TIMING REPORT FAIL: no timed $check endpoint in $mode at the $corner corner"
    exit 1
  }
  set missed 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![info exists missing($check,$endpoint)] || $slack < $missing($check,$endpoint)} {
      set missing($check,$endpoint) $slack
    }
  }
  foreach key [array names missing $check,*] {
    incr missed
    set total [expr {$total + $missing($key)}]
  }
  append text [format "worst %s slack %.2f ps, %d endpoints under 0 by %.2f ps in all\n" $check $worst $missed [expr {abs($total)}]]
  lappend tables $check $rows
}
foreach {check rows} $tables {
  append text [format "\n%s, %d worst endpoints\n%10s  %-56s %s\n" $check [llength $rows] "slack ps" endpoint startpoint]
  foreach row $rows {
    lassign $row slack endpoint startpoint
    append text [format "%10.2f  %-56s %s\n" $slack $endpoint $startpoint]
  }
}

set stream [open $report_file.new w]
puts -nonewline $stream "mode $mode, corner $corner, $design\n$text"
close $stream
file rename -force $report_file.new $report_file
puts "TIMING REPORT $mode $corner: [lindex [split $text \n] 0], [lindex [split $text \n] 1]"
exit 0
