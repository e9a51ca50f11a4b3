set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set band_height 10.8                   ;# um, twenty rows
set scan_en_fanout 24
set max_chain_length 1500
set chain_file $::env(BUILD_DIR)/scan_chains.txt

# SCAN PORTS
set scan_en_net [[$block findBTerm scan_en] getNet]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 110 "no scan_in ports"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAIN OF A NET
# Walks back through buffers, inverters and clock gates to the clock port.
proc clock_source {net} {
  global clock_source_cache
  if {[info exists clock_source_cache($net)]} {
    return $clock_source_cache($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source == ""} {
    set driver [driver_iterm $net]
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set input ""
      if {[string match ICG* $master_name]} {
        set input CLK
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set input A
      }
      if {$input != ""} {
        set upstream [[$inst findITerm $input] getNet]
        if {$upstream != "NULL"} {
          set source [clock_source $upstream]
        }
      }
    }
  }
  set clock_source_cache($net) $source
  return $source
}

# COLLECT SCAN FLOPS
array unset domain_flops
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain ""
  if {$clock_net != "NULL"} {
    set domain [clock_source $clock_net]
  }
  if {$domain == ""} {
    utl::error FLW 111 "[$inst getName]: clock pin not traced to a clock port"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend domain_flops($domain) [list $x $y $inst]
}
set domains [lsort [array names domain_flops]]
set total 0
foreach domain $domains {
  incr total [llength $domain_flops($domain)]
}

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops, at least one.
array unset domain_chains
set assigned 0
foreach domain $domains {
  set share [expr {max(1, int(floor($chain_count * double([llength $domain_flops($domain)]) / $total)))}]
  set domain_chains($domain) $share
  incr assigned $share
}
while {$assigned < $chain_count} {
  set worst ""
  set worst_length 0
  foreach domain $domains {
    set length [expr {double([llength $domain_flops($domain)]) / $domain_chains($domain)}]
    if {$length > $worst_length} {
      set worst $domain
      set worst_length $length
    }
  }
  incr domain_chains($worst)
  incr assigned
}
if {$assigned > $chain_count} {
  utl::error FLW 112 "$chain_count chains are too few for [llength $domains] clock domains"
}

# ORDER BY LOCATION
proc serpentine {flops band} {
  set bands {}
  foreach flop $flops {
    lassign $flop x y
    dict lappend bands [expr {int($y / $band)}] $flop
  }
  set ordered {}
  set flip 0
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [new_net "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# STITCH
set chain_out [open $chain_file w]
set chain 0
foreach domain $domains {
  set ordered [serpentine $domain_flops($domain) [expr {round($band_height * $dbu)}]]
  set chains $domain_chains($domain)
  set count [llength $ordered]
  for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $count / $chains}]
    set last [expr {($c + 1) * $count / $chains - 1}]
    set members [lrange $ordered $first $last]
    if {[llength $members] > $max_chain_length} {
      utl::warn FLW 113 "chain $chain holds [llength $members] flops, over $max_chain_length"
    }

    # head gate: scan_in AND scan_en
    lassign [lindex $members 0] x y head
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head_gate [odb::dbInst_create $block $and_master "scan_head_gate_$chain"]
    [$head_gate findITerm A] connect $in_net
    [$head_gate findITerm B] connect $scan_en_net
    set link [new_net "scan_head_$chain"]
    [$head_gate findITerm Y] connect $link
    place_near $head_gate $x $y

    # links: QN of each stage to SI of the next, so every stage inverts
    set names {}
    foreach member $members {
      set inst [lindex $member 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $link
      set link [output_net $inst QN]
      lappend names [$inst getName]
    }

    # tail gate: last QN AND scan_en, into scan_out
    lassign [lindex $members end] x y tail
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] != "NULL" && [$other getSigType] == "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    set tail_gate [odb::dbInst_create $block $and_master "scan_tail_gate_$chain"]
    [$tail_gate findITerm A] connect $link
    [$tail_gate findITerm B] connect $scan_en_net
    [$tail_gate findITerm Y] connect $out_net
    place_near $tail_gate $x $y

    puts $chain_out "chain $chain $domain [llength $names] $names"
    utl::info FLW 114 "chain $chain: $domain, [llength $names] flops, head [lindex $names 0]"
    incr chain
  }
}
close $chain_out

# SCAN ENABLE TREE
# Loads are split in halves by location until a group fits one buffer, and the
# buffers are grouped the same way until one remains at the port.
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}
set level 0
set buffers 0
while {[llength $loads] > $scan_en_fanout} {
  set next {}
  set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
  set index 0
  foreach group [split_groups $loads $scan_en_fanout] {
    set buffer [odb::dbInst_create $block $master "scan_en_buf_${level}_$index"]
    set net [new_net "scan_en_${level}_$index"]
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en_net
    place_near $buffer $cx $cy
    lappend next [list $cx $cy [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
utl::info FLW 115 "scan_en tree: $buffers buffers on $level levels"

# SCAN ENABLE REPAIR
# Both modes hold scan_en by case analysis, so the timer gives its nets no slew and no
# repair sees them. The tree is repaired once with the enable free.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
read_sdc $::env(SDC_FILE)

# SCAN OUTPUT BUFFERS
# The functional mode makes the scan outputs constant, so the port buffering of the
# placement passes them by. Each gets its own buffer here, kept from the repairs.
for {set c 0} {$c < $chain_count} {incr c} {
  set out_buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets -of_objects [get_ports "scan_out\[$c\]"]] \
    -buffer_name scan_out_buf_$c -net_name scan_out_$c]
  set_dont_touch $out_buffer
}

# New gates and buffers join the supplies by the rules of the power grid.
global_connect
