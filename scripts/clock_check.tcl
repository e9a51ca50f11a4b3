set design $::env(CHECK_DEF)
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)
set skew_limit 60.0                    ;# ps, within clk
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# READ
# One corner a session, so that no figure mixes the libraries of two corners.
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef] {
  read_lef $platform/lef/$lef
}
read_def $design
set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach file [list asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                  asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty -corner $corner $lib_dir/$file
  }
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef != ""} {
  read_spef $spef
}
set report [open $report_file w]
set failures 0

# CONSTRAINT TEXT
# The mode's file and the files that it sources, which hold the clock-path
# limit and the case analysis.
proc constraint_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pattern {source\s+\[file join \[file dirname \[info script\]\] (\S+)\]}
  foreach {match name} [regexp -all -inline $pattern $text] {
    set path [file join [file dirname $file] $name]
    if {[file exists $path]} {
      append text "\n" [constraint_text $path]
    }
  }
  return $text
}
set text [constraint_text $sdc]

set slew_limits [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path\s+(.*)$} $line -> value objects]} {
    continue
  }
  if {![regexp {get_clocks\s+\{?([^\]\}]+)} $objects -> names]} {
    set names [get_full_name [all_clocks]]
  }
  foreach name $names {
    dict set slew_limits $name $value
  }
}

# CLOCK NETWORK
# Pins from a clock port through buffers, inverters, muxes and clock gates. A
# register or SRAM clock pin ends a branch and is a sink. The walk follows the
# cells' own arcs, so it needs no list of cell names.
proc clock_network {clock} {
  set block [ord::get_db_block]
  set pending {}
  foreach source [get_property [get_clocks $clock] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
      error "clock $clock: no net on its source [get_full_name $source]"
    }
    lappend pending [$bterm getNet]
  }
  array set seen {}
  set pins {}
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      lappend pins $pin
      if {[get_property $pin direction] != "input"} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if {[get_property $to direction] != "output"} {
          continue
        }
        set next [[[$iterm getInst] findITerm [get_property $to lib_pin_name]] getNet]
        if {$next != "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return [list $pins $sinks]
}

# ARRIVALS
# OpenSTA passes no edge through a clock gate whose test enable is held high,
# so in shift mode the pins behind the gates have no arrival. Those are read
# again with the case analysis of the constraints released, which leaves the
# tree and its delays unchanged.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value == "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set networks [dict create]
set blocked 0
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  lassign [clock_network $clock] pins sinks
  if {[llength $sinks] == 0} {
    error "no register clock pins on $clock"
  }
  set figures [dict create]
  foreach pin [concat $pins $sinks] {
    set name [get_full_name $pin]
    if {[dict exists $figures $name]} {
      continue
    }
    set value [arrival $pin]
    if {$value == ""} {
      incr blocked
    }
    dict set figures $name [list $value [get_property $pin slew_max]]
  }
  dict set networks $clock [list $pins $sinks $figures]
}

set released 0
if {$blocked > 0} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
      eval unset_case_analysis $objects
    }
  }
  dict for {clock network} $networks {
    lassign $network pins sinks figures
    dict for {name values} $figures {
      if {[lindex $values 0] != ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      set value [arrival $pin]
      if {$value == ""} {
        error "$name on $clock has no arrival, even with the case analysis released"
      }
      dict set figures $name [list $value [get_property $pin slew_max]]
      incr released
    }
    dict set networks $clock [list $pins $sinks $figures]
  }
}

# INSERTION DELAY AND SKEW
# Late arrivals at the sinks, with the derates of the constraints.
puts $report "mode [file rootname [file tail $sdc]], corner $corner"
dict for {clock network} $networks {
  lassign $network pins sinks figures
  set earliest ""
  set latest ""
  set total 0.0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set value [lindex [dict get $figures $name] 0]
    set total [expr {$total + $value}]
    if {$earliest == "" || $value < [lindex $earliest 0]} {
      set earliest [list $value $name]
    }
    if {$latest == "" || $value > [lindex $latest 0]} {
      set latest [list $value $name]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set verdict ""
  if {$clock == "clk"} {
    set verdict [format " (limit %.0f)" $skew_limit]
    if {$skew > $skew_limit} {
      incr failures
      append verdict " OVER"
    }
  }
  puts $report [format "%s: %d sinks, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps%s" \
    $clock [llength $sinks] [lindex $earliest 0] [expr {$total / [llength $sinks]}] [lindex $latest 0] \
    $skew $verdict]
  puts $report "  earliest [lindex $earliest 1]"
  puts $report "  latest   [lindex $latest 1]"
}

# CLOCK-PATH SLEW
# Every pin of the network, against the limit that the constraints set for its clock.
dict for {clock network} $networks {
  lassign $network pins sinks figures
  set worst ""
  set over 0
  set limit ""
  if {[dict exists $slew_limits $clock]} {
    set limit [dict get $slew_limits $clock]
  }
  dict for {name values} $figures {
    set slew [lindex $values 1]
    if {$worst == "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {$limit != "" && $slew > $limit} {
      incr over
      puts $report [format "  slew %.1f ps at %s" $slew $name]
    }
  }
  if {$limit == ""} {
    puts $report [format "%s: clock-path slew at %d pins, worst %.1f ps at %s, no limit in the constraints" \
      $clock [dict size $figures] [lindex $worst 0] [lindex $worst 1]]
  } else {
    puts $report [format "%s: clock-path slew at %d pins, worst %.1f ps at %s, %d over %s ps" \
      $clock [dict size $figures] [lindex $worst 0] [lindex $worst 1] $over $limit]
  }
  if {$over > 0} {
    incr failures
  }
}
if {$released > 0} {
  puts $report "$released pins behind clock gates read with the case analysis released"
}

close $report
set stream [open $report_file]
puts [read $stream]
close $stream
if {$failures > 0} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
exit 0
