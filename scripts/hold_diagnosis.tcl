# A release with constraints of its own names their folder (SDC_DIR).
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}
set design $::env(DIAG_DESIGN)
set mode $::env(DIAG_MODE)
set dump_dir $::env(DIAG_DUMP)
set corners {slow fast}
set bypass [expr {[info exists ::env(DIAG_BYPASS)] ? $::env(DIAG_BYPASS) : 1}]
set bypass_def [expr {[info exists ::env(DIAG_BYPASS_DEF)] ? $::env(DIAG_BYPASS_DEF) : ""}]
set constraints $sdc_dir/dmu_$mode.sdc
source flow/back/load.tcl

# STAGE NAMES
# An earlier stage's database gives the names of the hold buffers that stood after that
# stage, which tells the stage that inserted each buffer of the final layout.
if {$mode == "names"} {
  if {![file readable $design]} {
    utl::error FLW 140 "missing input $design"
  }
  read_db $design
  file mkdir $dump_dir
  set stream [open $dump_dir/names_[file rootname [file tail $design]].txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      puts $stream "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    utl::error FLW 141 "no hold buffer in $design"
  }
  puts "HOLD DIAGNOSIS names: $count hold buffers in $design"
  exit 0
}

# INPUTS
foreach name {DIAG_CHAINS DIAG_SPEF_SLOW DIAG_SPEF_FAST} {
  if {![info exists ::env($name)]} {
    utl::error FLW 151 "$name is not set"
  }
}
set chain_file $::env(DIAG_CHAINS)
foreach corner $corners {
  set spef_file($corner) $::env(DIAG_SPEF_[string toupper $corner])
}
foreach file [list $design $chain_file $constraints $spef_file(slow) $spef_file(fast)] {
  if {![file readable $file] || [file size $file] == 0} {
    utl::error FLW 140 "missing or empty input $file"
  }
}
file mkdir $dump_dir

# LIBRARIES AND LAYOUT
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty [dict get {slow SS fast FF} $corner]] {
    read_liberty -corner $corner $file
  }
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
  # A database may still hold the placement's sign-off aim, which the routed stages end.
  source tools/hooks/routed_timing.tcl
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# PARASITICS AND CONSTRAINTS
# Each corner gets its own file. The constraints are read once the wires are in, so that
# port budgets count from the routed clock arrival, and the files again for the port loads.
foreach corner $corners {
  read_spef -corner $corner $spef_file($corner)
}
set ::clock_tree_built 1
use_constraints $constraints
foreach corner $corners {
  read_spef -corner $corner $spef_file($corner)
}
# Timing settings of an earlier stage can be put back for a comparison.
if {[info exists ::env(DIAG_SETTINGS)]} {
  source $::env(DIAG_SETTINGS)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# HOLD BUFFERS
# The hold repair names its buffers hold<N>, and no other step uses that prefix.
set hold_count 0
set other_hold_names 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    incr other_hold_names
    continue
  }
  set is_hold([$inst getId]) 1
  incr hold_count
}
if {$hold_count == 0} {
  utl::error FLW 141 "no hold buffer (instance hold<N> of a BUF master) in $design"
}
if {$other_hold_names > 0} {
  utl::warn FLW 142 "$other_hold_names instances named hold<N> are not buffers and are left out"
}

proc held {inst} {
  global is_hold
  return [info exists is_hold([$inst getId])]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  set term [[$iterm getMTerm] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    return [expr {$term in {SI D} ? $term : "register"}]
  }
  return logic
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CHAINS
# A chain starts at a hold buffer whose input no hold buffer drives and takes in every
# hold buffer behind it. Its sinks are the pins behind it that are not hold buffers.
set cell_stream [open $dump_dir/cells_$mode.tsv w]
set chain_stream [open $dump_dir/chains_$mode.tsv w]
puts $cell_stream "buffer\tmaster\tarea_um2\tx_um\ty_um\tchain\tdepth\tloads"
puts $chain_stream "chain\thead\tdriver\tdriver_master\tbuffers\tsinks\tmembers"
set chains {}
set chain_index 0
foreach inst [$block getInsts] {
  if {![held $inst]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set driver [net_driver $in_net]
  if {[llength $driver] && [lindex $driver 0] == "iterm" && [held [[lindex $driver 1] getInst]]} {
    continue
  }
  if {[llength $driver] == 0} {
    set driver_name "-"
    set driver_master "-"
  } elseif {[lindex $driver 0] == "bterm"} {
    set driver_name [[lindex $driver 1] getName]
    set driver_master port
  } else {
    set driver_name [iterm_name [lindex $driver 1]]
    set driver_master [[[[lindex $driver 1] getInst] getMaster] getName]
  }

  set members {}
  set sinks {}
  set pending [list [list $inst 1]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] buffer depth
    set pending [lrange $pending 1 end]
    lappend members [$buffer getName]
    set loads {}
    set out_net [[$buffer findITerm Y] getNet]
    if {$out_net != "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[held [$iterm getInst]]} {
          lappend pending [list [$iterm getInst] [expr {$depth + 1}]]
          lappend loads hold
        } else {
          set kind [sink_kind $iterm]
          lappend sinks [list [iterm_name $iterm] $kind]
          lappend loads $kind
        }
      }
      foreach bterm [$out_net getBTerms] {
        lappend sinks [list [$bterm getName] port]
        lappend loads port
      }
    }
    set master [$buffer getMaster]
    set box [$buffer getBBox]
    puts $cell_stream [join [list [$buffer getName] [$master getName] \
      [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \
      [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      $chain_index $depth [join [lsort -unique $loads] ,]] \t]
  }
  puts $chain_stream [join [list $chain_index [$inst getName] $driver_name $driver_master \
    [llength $members] [llength $sinks] [join $members ,]] \t]
  lappend chains [list $chain_index [$inst getName] $sinks $members]
  incr chain_index
}
close $cell_stream
close $chain_stream
utl::info FLW 143 "$hold_count hold buffers in [llength $chains] chains"

# SINK TIMING
# Endpoints are timed to the pin, logic inputs through it. The chain adds the arrival
# between the head's input and the sink on the worst hold path of each corner.
proc sta_pin {name kind} {
  if {$kind == "port"} {
    set pin [get_ports -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    utl::error FLW 144 "pin $name not found in the timer"
  }
  return $pin
}

proc worst_hold {pin kind corner} {
  if {$kind == "logic"} {
    return [lindex [find_timing_paths -path_delay min -through $pin -corner $corner] 0]
  }
  return [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
}

proc path_arrival {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] == $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc time_sinks {chains} {
  global corners
  set rows {}
  foreach chain $chains {
    lassign $chain index head sinks
    set head_pin [get_pins -quiet $head/A]
    if {[llength $head_pin]} {
      set head_pin [get_full_name $head_pin]
    }
    foreach sink $sinks {
      lassign $sink name kind
      set pin [sta_pin $name $kind]
      set full [get_full_name $pin]
      foreach corner $corners {
        set path [worst_hold $pin $kind $corner]
        if {$path == ""} {
          dict set rows $index,$name,$corner [list - - - -]
          continue
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set at_head [path_arrival $path $head_pin]
        set at_sink [path_arrival $path $full]
        set delay -
        if {$at_head != "" && $at_sink != ""} {
          set delay [format %.3f [expr {$at_sink - $at_head}]]
        }
        dict set rows $index,$name,$corner [list $endpoint [format %.3f $slack] $delay \
          [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  return $rows
}

set with_chain [time_sinks $chains]

# SCAN NEIGHBOURS
# Each flop of a chain after the first takes SI from the QN of the one before it.
set pair_stream [open $dump_dir/pairs_$mode.tsv w]
puts $pair_stream "scan_chain\tposition\tlaunch\tcapture\tlaunch_leaf\tcapture_leaf\tsame_leaf\tbuffers"
set si_pins {}
set stream [open $chain_file]
set pair_count 0
while {[gets $stream line] >= 0} {
  if {![regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> scan_chain domain length names]} {
    utl::error FLW 145 "unparsed line in $chain_file: [string range $line 0 60]"
  }
  if {[llength $names] != $length} {
    utl::error FLW 146 "chain $scan_chain lists [llength $names] flops, not $length"
  }
  set previous ""
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      utl::error FLW 147 "scan flop $name of chain $scan_chain is not in $design"
    }
    if {$previous != ""} {
      set launch_leaf [[[$previous findITerm CLK] getNet] getName]
      set capture_leaf [[[$inst findITerm CLK] getNet] getName]
      set buffers 0
      set net [[$inst findITerm SI] getNet]
      while {1} {
        set driver [net_driver $net]
        if {[llength $driver] == 0 || [lindex $driver 0] != "iterm" || ![held [[lindex $driver 1] getInst]]} {
          break
        }
        incr buffers
        set net [[[[lindex $driver 1] getInst] findITerm A] getNet]
      }
      puts $pair_stream [join [list $scan_chain $position [$previous getName] $name $launch_leaf $capture_leaf \
        [expr {$launch_leaf == $capture_leaf}] $buffers] \t]
      lappend si_pins [get_pins -quiet $name/SI]
      incr pair_count
    }
    set previous $inst
    incr position
  }
}
close $stream
close $pair_stream
if {$pair_count == 0} {
  utl::error FLW 148 "no scan neighbours in $chain_file"
}

# FULL PATHS
# Hold paths into every neighbour's SI and every D pin behind a chain, with the clock
# paths written out, for the launch and capture arrivals, the pessimism removed and the
# library hold time.
set d_pins {}
foreach chain $chains {
  foreach sink [lindex $chain 2] {
    if {[lindex $sink 1] == "D"} {
      lappend d_pins [get_pins -quiet [lindex $sink 0]]
    }
  }
}
foreach corner $corners {
  foreach {label pins} [list scan $si_pins d $d_pins] {
    if {[llength $pins] == 0} {
      continue
    }
    with_output_to_variable text {report_checks -path_delay min -to $pins -corner $corner \
      -format full_clock_expanded -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1 \
      -digits 3}
    set stream [open $dump_dir/${label}_${mode}_$corner.rpt w]
    puts $stream $text
    close $stream
  }
}

# BYPASS
# In this session's copy only: the sinks of each chain move to the chain's input net and
# the hold buffers go. The timer estimates the wires of the nets that change. The scan
# output buffers are kept from the repairs, so that mark is lifted here first.
if {$bypass} {
  set moved 0
  foreach chain $chains {
    lassign $chain index head sinks members
    set head_net [[[$block findInst $head] findITerm A] getNet]
    $head_net setDoNotTouch 0
    foreach sink $sinks {
      lassign $sink name kind
      if {$kind == "port"} {
        set bterm [$block findBTerm $name]
        $bterm disconnect
        $bterm connect $head_net
      } else {
        regexp {^(.*)/([^/]+)$} $name -> inst_name term
        set sink_inst [$block findInst $inst_name]
        $sink_inst setDoNotTouch 0
        set iterm [$sink_inst findITerm $term]
        $iterm disconnect
        $iterm connect $head_net
      }
      incr moved
    }
    foreach member $members {
      set inst [$block findInst $member]
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net != "NULL"} {
        $out_net setDoNotTouch 0
      }
      odb::dbInst_destroy $inst
      if {$out_net != "NULL" && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
  }
  utl::info FLW 149 "bypass: $moved sinks moved, $hold_count buffers removed"
  set without_chain [time_sinks [lmap chain $chains {lrange $chain 0 2}]]
  if {$bypass_def != ""} {
    write_def $bypass_def
  }
}

# DUMP
set stream [open $dump_dir/sinks_$mode.tsv w]
puts $stream "chain\tsink\tkind\tcorner\tendpoint\tslack\tchain_delay\tstartpoint\tbypass_endpoint\tbypass_slack"
set timed 0
foreach chain $chains {
  lassign $chain index head sinks
  foreach sink $sinks {
    lassign $sink name kind
    foreach corner $corners {
      lassign [dict get $with_chain $index,$name,$corner] endpoint slack delay startpoint
      set bypass_endpoint -
      set bypass_slack -
      if {$bypass} {
        lassign [dict get $without_chain $index,$name,$corner] bypass_endpoint bypass_slack
      }
      if {$slack != "-"} {
        incr timed
      }
      puts $stream [join [list $index $name $kind $corner $endpoint $slack $delay $startpoint \
        $bypass_endpoint $bypass_slack] \t]
    }
  }
}
close $stream
if {$timed == 0} {
  utl::error FLW 150 "no sink of a hold chain is timed in $mode"
}
puts "HOLD DIAGNOSIS $mode: $hold_count hold buffers, [llength $chains] chains, $pair_count scan neighbours, $timed sink figures"
exit 0
