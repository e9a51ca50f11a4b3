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

# SKEW WITHIN CLK
# Sinks are the clock pins of registers and SRAMs; clock gates are passed through.
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  error "no register clock pins on clk"
}
# OpenSTA passes no edge through a clock gate whose test enable is held high,
# so in shift mode the gated sinks have no arrival and are counted apart.
set earliest ""
set latest ""
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  if {$earliest == "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest == "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts $report [format "corner %s: %d sinks on clk, latency %.1f to %.1f ps, skew %.1f ps (limit %.0f)%s" \
  $corner [llength $sinks] [lindex $earliest 0] [lindex $latest 0] $skew $skew_limit \
  [expr {$unclocked ? ", $unclocked sinks without an arrival" : ""}]]
puts $report "  earliest [lindex $earliest 1]"
puts $report "  latest   [lindex $latest 1]"
if {$skew > $skew_limit} {
  incr failures
}

# CLOCK-PATH SLEW
# Only where the constraints set a clock-path limit: every pin of the clock
# network, from each clock port through buffers and clock gates to the sinks.
set limit ""
set stream [open $sdc]
set text [read $stream]
close $stream
foreach file [regexp -all -inline {source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
  if {[file exists [file join [file dirname $sdc] $file]]} {
    set stream [open [file join [file dirname $sdc] $file]]
    append text "\n" [read $stream]
    close $stream
  }
}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
    set limit $value
  }
}
if {$limit == ""} {
  puts $report "corner $corner: the constraints set no clock-path transition limit"
} else {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm != "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  array set seen {}
  set worst ""
  set over 0
  set checked 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr checked
      if {$worst == "" || $slew > [lindex $worst 0]} {
        set worst [list $slew $name]
      }
      if {$slew > $limit} {
        incr over
        puts $report [format "  slew %.1f ps at %s" $slew $name]
      }
      if {[[$iterm getMTerm] getIoType] == "INPUT"} {
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output Y
        } elseif {[regexp {^ICG} $master]} {
          set output GCLK
        }
        if {$output != "" && [[$inst findITerm $output] getNet] != "NULL"} {
          lappend pending [[$inst findITerm $output] getNet]
        }
      }
    }
  }
  puts $report [format "corner %s: clock-path slew at %d pins, worst %.1f ps at %s, %d over %s ps" \
    $corner $checked [lindex $worst 0] [lindex $worst 1] $over $limit]
  if {$over > 0} {
    incr failures
  }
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
