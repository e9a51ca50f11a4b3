set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set netlist $::env(MODEL_NETLIST)
set top $::env(MODEL_TOP)
set sdc $::env(MODEL_SDC)
set probes_file $::env(MODEL_PROBES)
set out_file $::env(MODEL_OUT)
set work_dir [file dirname $out_file]

# DESIGN
# The flat side is the routed netlist with its parasitics, the other side a
# wrapper around the timing model, with the same ports. Both read the cells of
# the corner, which hold the port drivers of the second pass.
source flow/back/load.tcl
foreach library [corner_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $library
}
if {$side == "flat"} {
  read_verilog $netlist
  link_design $top
} else {
  read_liberty $::env(MODEL_LIB)
  set stream [open $netlist]
  set ports {}
  set declarations {}
  set in_module 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} {
      set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*(\S+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif {$in_module && [regexp {^\s*(wire|endmodule|[A-Za-z_]\S*\s+\S+\s*\()} $line] && $ports != {}} {
      break
    }
  }
  close $stream
  if {$ports == {}} {
    error "model_timing: no ports of $top in $netlist"
  }
  set connections [lmap name $ports { string cat ".$name" "($name)" }]
  set wrapper $work_dir/model_top.v
  set stream [open $wrapper w]
  puts $stream "module model_top ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $top u_model ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design model_top
}

# CONSTRAINTS
# Clocks, case analysis, derates and loads of the mode. The probes replace the
# port budgets, and uncertainty is left out. The hand-off models carry the
# block's derates in their arcs, so the wrapper is not derated again.
set ::clock_tree_built 1
read_sdc $sdc
# Paths that the views leave out of the models, as flow/back/views.tcl does.
set model_exceptions [file join [file dirname $sdc] dmu_models.sdc]
if {[file exists $model_exceptions]} {
  read_sdc $model_exceptions
}
set_clock_uncertainty 0 [all_clocks]
if {$side == "flat"} {
  if {[info exists ::env(MODEL_SPEF)] && $::env(MODEL_SPEF) != ""} {
    read_spef $::env(MODEL_SPEF)
  }
} else {
  unset_timing_derate
}
set_propagated_clock [all_clocks]

# PROBES
set stream [open $probes_file]
set probes [split [string trim [read $stream]] \n]
close $stream
foreach probe $probes {
  lassign $probe port direction clock
  set object [get_ports $port]
  set clocks [expr {$clock == "-" ? [all_clocks] : [get_clocks $clock]}]
  set option {}
  foreach clock_object $clocks {
    if {$direction == "input"} {
      set_input_delay 0 -clock $clock_object {*}$option $object
    } else {
      set_output_delay 0 -clock $clock_object {*}$option $object
    }
    set option -add_delay
  }
}

# PORT TIMING
# Input ports give setup and hold times at the clock port, outputs the latest
# and earliest clock-to-output delay, all in ps. An unconstrained port reads none.
# The slack property of a port reads 0 when no path starts there, so the
# worst path is looked up instead.
proc port_slack {port direction delay} {
  set side [expr {$direction == "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {$paths == {}} {
    return none
  }
  set value [get_property [lindex $paths 0] slack]
  if {$value == "" || $value == "INF" || abs($value) > 1e20} {
    return none
  }
  return $value
}

proc write_ports {stream probes suffix} {
  foreach probe $probes {
    lassign $probe port direction clock
    set setup [port_slack $port $direction max]
    set hold [port_slack $port $direction min]
    if {$clock == "-"} {
      puts $stream "$port constrained$suffix [expr {$setup != "none" || $hold != "none"}]"
      continue
    }
    set period [get_property [get_clocks $clock] period]
    if {$direction == "input"} {
      puts $stream "$port setup$suffix [expr {$setup == "none" ? "none" : $period - $setup}]"
      puts $stream "$port hold$suffix [expr {$hold == "none" ? "none" : -$hold}]"
    } else {
      puts $stream "$port out_max$suffix [expr {$setup == "none" ? "none" : $period - $setup}]"
      puts $stream "$port out_min$suffix $hold"
    }
  }
}

# The check reads the slews at the model's pins, the same as at the ports
proc write_slews {stream suffix} {
  foreach port [all_inputs] {
    set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      get_property $port $property
    }]
    puts $stream "[get_full_name $port] slew$suffix [join $slews]"
  }
}

# CLOCK INSERTION
# Earliest arrival at any register and latest arrival, with the mean of the
# latest arrivals.
proc write_insertion {stream} {
  foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival != "" && abs($arrival) < 1e20} {
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    if {$late == {}} {
      error "model_timing: no register of [get_name $clock] has an arrival"
    }
    puts $stream "[get_name $clock] insertion [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]\
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]"
  }
}

# GRID FIGURES
# Rise and fall of each port, from the slack of the port for that edge, which
# reads INF where no path starts or ends there. Reading the slacks takes a
# fraction of a second for each grid point, where the worst paths take a
# minute and a half on the block.
proc edge_figures {port delay offset sign} {
  lmap edge {rise fall} {
    set slack [get_property [get_ports $port] slack_${delay}_$edge]
    expr {$slack == "" || [string match *INF* $slack] || abs($slack) > 1e20 ? "none" : $offset + $sign * $slack}
  }
}

proc write_grid_inputs {stream probes clock_point data_point} {
  foreach port [all_inputs] {
    puts $stream "$clock_point $data_point - [get_full_name $port] slew\
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
  }
  foreach probe $probes {
    lassign $probe port direction clock
    if {$direction != "input" || $clock == "-"} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    puts $stream "$clock_point $data_point - $port setup [join [edge_figures $port max $period -1]]"
    puts $stream "$clock_point $data_point - $port hold [join [edge_figures $port min 0 -1]]"
  }
}

proc write_grid_outputs {stream probes clock_point load} {
  foreach probe $probes {
    lassign $probe port direction clock
    if {$direction != "output" || $clock == "-"} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    puts $stream "$clock_point - $load $port out_max [join [edge_figures $port max $period -1]]"
    puts $stream "$clock_point - $load $port out_min [join [edge_figures $port min 0 1]]"
  }
}

set stream [open $out_file w]
if {$side == "flat"} {
  write_insertion $stream
}

if {[info exists ::env(MODEL_GRID)]} {
  # FOLD GRID
  # Setup and hold of every input at each pair of a clock port point and a
  # data port point, and clock-to-output at each clock port point and output
  # load. A point is the ideal edge or a driving cell on the ports. The timer
  # cannot take a driving cell off a port again, so one session starts with
  # ideal clock ports and the other keeps the data ports ideal throughout.
  set grid_file [open $::env(MODEL_GRID)]
  set grid [dict create]
  foreach line [split [string trim [read $grid_file]] \n] {
    dict set grid [lindex $line 0] [lrange $line 1 end]
  }
  close $grid_file
  set clock_names [dict get $grid clocks]
  set clock_ports [get_ports $clock_names]
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
      lappend data_ports $port
    }
  }
  set points [concat ideal [dict get $grid drivers]]

  proc drive {ports point} {
    global grid
    if {$point == "ideal"} {
      set_input_transition 0 $ports
    } else {
      set_driving_cell -lib_cell $point -pin [dict get $grid pin] $ports
    }
  }

  if {$::env(MODEL_GRID_IDEAL) == "clock"} {
    foreach clock_point $points {
      drive $clock_ports $clock_point
      foreach data_point $points {
        if {$clock_point != "ideal" && $data_point == "ideal"} {
          continue
        }
        drive $data_ports $data_point
        write_grid_inputs $stream $probes $clock_point $data_point
      }
    }
  } else {
    # The loads of the constraints are put back after each sweep, as the
    # timer writes them.
    set written $work_dir/[file rootname [file tail $out_file]].sdc
    write_sdc $written
    set sdc_file [open $written]
    set load_lines [lsearch -all -inline -glob [split [read $sdc_file] \n] "set_load *"]
    close $sdc_file
    foreach clock_point $points {
      drive $clock_ports $clock_point
      write_grid_inputs $stream $probes $clock_point ideal
      foreach load [dict get $grid loads] {
        set_load $load [all_outputs]
        write_grid_outputs $stream $probes $clock_point $load
      }
      foreach line $load_lines {
        eval $line
      }
    }
  }
  close $stream
  puts "model_timing: [llength $points] points of the $side side, [dict get $grid loads] fF, written to $out_file"
} else {
  write_ports $stream $probes ""
  write_slews $stream ""

  # DRIVEN PORTS
  # The same figures once more with the block's own drivers on the clock ports,
  # then on every input port, and last with the check's drivers, which the
  # fold's grid leaves out.
  foreach {variable suffix} {MODEL_CLOCK_DRIVERS _clock MODEL_DRIVERS _driven MODEL_CHECK_DRIVERS _check} {
    if {[info exists ::env($variable)] && [file size $::env($variable)] > 0} {
      read_sdc $::env($variable)
      write_ports $stream $probes $suffix
      write_slews $stream $suffix
    }
  }
  close $stream
  puts "model_timing: [llength $probes] ports of the $side side written to $out_file"
}
