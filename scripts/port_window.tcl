# Setup or hold of each input port's path to its first register at one corner of a
# routed layout: slack, the data delay from the port, the delay of the hold padding
# cells on it (delay cells and the buffers that hold repair names hold*), and the
# capture register's clock latency against the port's reference, the mean arrival.
# One session a corner, so that no view mixes the delays of two corners.
#
# WINDOW_DESIGN  routed database
# WINDOW_SPEF    its parasitics
# WINDOW_SDC     functional constraints
# WINDOW_CORNER  slow (setup) or fast (hold)
# WINDOW_PORTS   port patterns
# WINDOW_OUT     tab-separated table, a row an input port
set design $::env(WINDOW_DESIGN)
set spef $::env(WINDOW_SPEF)
set constraints $::env(WINDOW_SDC)
set corner $::env(WINDOW_CORNER)
set out_file $::env(WINDOW_OUT)
set side [dict get {slow max fast min} $corner]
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
read_routed_parasitics $spef $corner $constraints

proc padding_cell {inst} {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  return [expr {[string match HB* $master] || [string match hold* [get_full_name $inst]]}]
}

set stream [open $out_file.new w]
puts $stream [join {port corner check slack_ps endpoint data_ps padding_ps padding_cells reference_ps capture_ps} \t]
foreach pattern $::env(WINDOW_PORTS) {
  set ports [get_ports -quiet -filter "direction == input" $pattern]
  if {[llength $ports] == 0} {
    error "port window: no input port matches $pattern"
  }
  foreach port $ports {
    set path [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      # A port that no cell reads has no path; any other is an error.
      set net [get_nets -quiet -of_objects $port]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        error "port window: no timed path from [get_full_name $port]"
      }
      puts $stream [join [list [get_full_name $port] $corner unread] \t]
      continue
    }
    with_output_to_variable text {sta::report_path_end $path}
    set latencies {}
    set external ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
        lappend latencies $value
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $line -> value time]} {
        set external $time
      }
    }
    if {[llength $latencies] != 2 || $external eq ""} {
      error "port window: unparsed report for [get_full_name $port]"
    }
    set points [get_property $path points]
    set start_time [get_property [lindex $points 0] arrival]
    set end_time [get_property [lindex $points end] arrival]
    set padding 0.0
    set cells 0
    set previous_time $start_time
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        if {[padding_cell [get_cells -of_objects $pin]]} {
          set padding [expr {$padding + $time - $previous_time}]
          incr cells
        }
      }
      set previous_time $time
    }
    puts $stream [join [list [get_full_name $port] $corner [dict get {max setup min hold} $side] \
      [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
      [format %.1f [expr {$end_time - $start_time}]] [format %.1f $padding] $cells \
      [format %.1f [lindex $latencies 0]] [format %.1f [lindex $latencies 1]]] \t]
  }
}
close $stream
file rename -force $out_file.new $out_file
puts "PORT WINDOW: $out_file"
