# Setup timing of a placed or routed layout at the slow corner under other constraints,
# with the failing endpoints grouped by start and end unit, and the worst path of each
# group taken apart: logic depth, the share of its data delay in wires and in stages
# that drive more than FANOUT_LIMIT loads, and the clock skew between its registers.
#
# READ_DESIGN  stage database
# READ_SPEF    the stage's extracted parasitics, or empty for placement estimates
# READ_SDC     functional constraints
# READ_REPORT  report file
# READ_LABEL   what the report names as the layout
# READ_TIMING  optional timing hook of the tree stage, for a placed layout
set design $::env(READ_DESIGN)
set spef $::env(READ_SPEF)
set constraints $::env(READ_SDC)
set report_file $::env(READ_REPORT)
set label $::env(READ_LABEL)
set corner slow
set fanout_limit 8
set endpoint_count 200000
source flow/back/load.tcl
source flow/back/parasitics.tcl

define_corners $corner
foreach file [corner_liberty SS] {
  read_liberty -corner $corner $file
}
read_db $design
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
source $platform/setRC.tcl
if {$spef eq ""} {
  # Placement: ideal clocks and estimated wires, as the placement stage reads them.
  set ::clock_tree_built 0
  read_sdc $constraints
  source tools/hooks/place.tcl
  set source_of_wires "placement estimates, ideal clocks"
  # The tree and route stages time without the crosstalk terms of the placement's
  # setting; a reading may do the same (READ_TIMING names their hook).
  if {[info exists ::env(READ_TIMING)] && $::env(READ_TIMING) ne ""} {
    source $::env(READ_TIMING)
    append source_of_wires ", timing of the tree stage"
  }
  estimate_parasitics -placement
} else {
  read_routed_parasitics $spef $corner $constraints
  set source_of_wires "extracted parasitics, propagated clocks"
}

# UNITS
# A register belongs to the unit that its name starts with; a port to its group.
set port_groups {s_pix_* m_pix_* s_fetch_* apb_* scan_* rst_n presetn pclk clk irq}
proc unit_of {pin} {
  global port_groups
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    foreach group $port_groups {
      if {[string match $group $name]} {
        return $group
      }
    }
    error "period reading: port $name is in no group"
  }
  set inst [get_cells -of_objects $pin]
  set unit [lindex [split $name .] 0]
  if {[string match "u_*" $unit] == 0} {
    set unit top
  }
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {[string match ICG* $master]} {
    append unit " (clock gate)"
  } elseif {[string match fakeram* $master]} {
    append unit " (SRAM)"
  }
  return $unit
}

# PATH ANATOMY
# Points alternate between a cell's output and the loads of its net. A net arc ends
# at a cell input; a cell arc ends at a cell output.
proc anatomy {path} {
  global fanout_limit
  set points [get_property $path points]
  set depth 0
  set wire 0.0
  set fanout_delay 0.0
  set previous ""
  set previous_time 0.0
  set driver_fanout 0
  set first_time ""
  set last_time 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$first_time eq ""} {
      set first_time $time
    }
    set last_time $time
    if {$previous ne ""} {
      set step [expr {$time - $previous_time}]
      set is_output [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
      if {$is_output} {
        incr depth
        set net [get_nets -quiet -of_objects $pin]
        set driver_fanout [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$driver_fanout > $fanout_limit} {
          set fanout_delay [expr {$fanout_delay + $step}]
        }
      } else {
        set wire [expr {$wire + $step}]
        if {$driver_fanout > $fanout_limit} {
          set fanout_delay [expr {$fanout_delay + $step}]
        }
      }
    }
    set previous $pin
    set previous_time $time
  }
  set total [expr {$last_time - $first_time}]
  if {$total <= 0} {
    set total 1e-9
  }
  return [list $depth [expr {100.0 * $wire / $total}] [expr {100.0 * $fanout_delay / $total}] $total]
}

# Launch and capture clock latencies (the capture's with the common path's pessimism
# removed), the external delay of a port, and the
# register's clock to output, read from the path's report.
proc clocks_of {path} {
  with_output_to_variable text {sta::report_path_end $path}
  set latencies {}
  set external 0.0
  set pessimism 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend latencies $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $line -> value]} {
      set external $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    }
  }
  if {[llength $latencies] != 2} {
    error "period reading: no launch and capture latency in the report of [get_full_name [get_property $path endpoint]]"
  }
  lassign $latencies launch capture
  set first [lindex [get_property $path points] 0]
  set clock_to_output [expr {[get_property $first arrival] - $launch - $external}]
  return [list $launch [expr {$capture + $pessimism}] $clock_to_output]
}

# ENDPOINTS
set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
if {[llength $ends] >= $endpoint_count} {
  error "period reading: $endpoint_count failing endpoints or more; raise the count"
}
set groups [dict create]
set worst_ns 0.0
set total_ns 0.0
foreach end $ends {
  set slack [get_property $end slack]
  set start_unit [unit_of [get_property $end startpoint]]
  set end_unit [unit_of [get_property $end endpoint]]
  set key [list $start_unit $end_unit]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $end]
  }
  lassign [dict get $groups $key] count worst worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_end $end
  }
  dict set groups $key [list $count $worst $worst_end]
  set total_ns [expr {$total_ns + $slack}]
  if {$slack < $worst_ns} {
    set worst_ns $slack
  }
}

# REPORT
set rows {}
set worst_paths [dict create]
dict for {key value} $groups {
  lassign $key start_unit end_unit
  lassign $value count worst worst_end
  dict set worst_paths $key $worst_end
  lassign [anatomy $worst_end] depth wire_pct fanout_pct data_delay
  lassign [clocks_of $worst_end] launch capture clock_to_output
  set skew [expr {$capture - $launch}]
  lappend rows [list $start_unit $end_unit $count $worst $depth $wire_pct $fanout_pct $data_delay $skew $clock_to_output \
    [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]]
}
set rows [lsort -real -index 3 $rows]

set stream [open $report_file.new w]
puts $stream "# Setup at the slow corner of $label, $source_of_wires, constraints $constraints"
puts $stream [format "# failing endpoints %d, worst %.1f ps, total %.1f ps" [llength $ends] $worst_ns $total_ns]
puts $stream "# per group of start and end unit: failing endpoints, worst slack; for its worst path the logic"
puts $stream "# depth in cells, the shares of the data delay in wires and in stages driving more than\
  $fanout_limit loads, the data delay from the first\
  output, the launch register's clock to output and the clock skew (capture less launch latency)"
puts $stream [format "%-26s %-26s %6s %8s %5s %6s %6s %7s %7s %7s  %s" start end count worst depth wire% fanout% \
  data_ps clk2q skew_ps "worst path"]
foreach row $rows {
  lassign $row start_unit end_unit count worst depth wire_pct fanout_pct data_delay skew clock_to_output from to
  puts $stream [format "%-26s %-26s %6d %8.1f %5d %6.1f %6.1f %7.1f %7.1f %7.1f  %s -> %s" $start_unit $end_unit $count \
    $worst $depth $wire_pct $fanout_pct $data_delay $clock_to_output $skew $from $to]
}
puts $stream ""
puts $stream "# the worst path of each of the ten worst groups"
foreach row [lrange $rows 0 9] {
  set worst_end [dict get $worst_paths [lrange $row 0 1]]
  with_output_to_variable text {sta::report_path_end $worst_end}
  puts $stream "\n## [lindex $row 0] to [lindex $row 1]\n$text"
}
close $stream
file rename -force $report_file.new $report_file
puts "PERIOD READING: [llength $ends] failing endpoints in [dict size $groups] groups, worst [format %.1f $worst_ns] ps"
