set design $::env(PORT_DESIGN)
set spef $::env(PORT_SPEF)
set report_file $::env(PORT_REPORT)
set corner slow
# A release with constraints of its own names their folder (SDC_DIR).
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}
source flow/back/load.tcl
source flow/back/parasitics.tcl

# SLOW CORNER
define_corners $corner
foreach file [corner_liberty SS] {
  read_liberty -corner $corner $file
}
read_db $design
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# PORT GROUPS
# Each group is timed in the mode that uses it, up to the first register.
set groups {
  func s_pix_* input
  func m_pix_tready input
  func s_fetch_* input
  func rst_n input
  func apb_* input
  func presetn input
  shift scan_in* input
  shift scan_en input
}

# The cells on a path, from the points that drive a net.
proc logic_depth {path} {
  with_output_to_variable text {report_checks -path_delay max -from [get_property $path startpoint] \
    -to [get_property $path endpoint] -fields {fanout} -format full}
  set depth 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+\S+\s+\((\S+)\)$} $line -> cell] && $cell ne "in"} {
      incr depth
    }
  }
  return $depth
}

set rows {}
set paths {}
set loaded ""
foreach {mode pattern direction} $groups {
  if {$mode ne $loaded} {
    read_routed_parasitics $spef $corner $sdc_dir/dmu_$mode.sdc
    set loaded $mode
  }
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {[llength $ports] == 0} {
    puts "PORT SLACK FAIL: no $direction port matches $pattern"
    exit 1
  }
  set constant [lmap port $ports { if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} { set port } else continue }]
  if {[llength $constant] == [llength $ports]} {
    lappend rows [list $mode $pattern [llength $ports] "" "held by case analysis" "" ""]
    continue
  }
  set worst [lindex [find_timing_paths -path_delay max -from $ports -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "PORT SLACK FAIL: no timed path from $pattern in $mode"
    exit 1
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  lappend rows [list $mode $pattern [llength $ports] [format %.1f $slack] $end $start [logic_depth $worst]]
  if {$slack < 30} {
    with_output_to_variable text {report_checks -path_delay max -from [get_property $worst startpoint] \
      -to [get_property $worst endpoint] -fields {slew cap fanout} -format full_clock_expanded}
    lappend paths "$pattern, $mode\n$text"
  }
}

# REPORT
set stream [open $report_file.new w]
puts $stream [format "%-6s %-14s %5s %8s %5s  %-44s %s" mode group ports "slack" depth endpoint startpoint]
foreach row $rows {
  lassign $row mode pattern count slack end start depth
  puts $stream [format "%-6s %-14s %5d %8s %5s  %-44s %s" $mode $pattern $count $slack $depth $end $start]
}
foreach path $paths {
  puts $stream "\n$path"
}
close $stream
file rename -force $report_file.new $report_file
puts "PORT SLACK: $report_file"
