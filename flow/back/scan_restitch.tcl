set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_height 21.6                   ;# um, forty rows
set max_chain_length 1500
set sync_first_stage {*sync*stage1*}
set chain_file $::env(BUILD_DIR)/scan_chains.txt

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CHAINS OF THE PLACEMENT
# Each chain is followed from its head gate through the SI pins to its tail gate. Setup
# repair may have put a buffer or a pair of inverters on a link, so the walk passes
# through both. The chain file gives each chain's domain. A flop whose output also
# drives wide logic can have its next SI pin deep in the repair's buffer tree (15
# repeaters behind a fetch data register in release 3.0), so the walk goes 64 deep.
set repeaters {BUF* INV* HB* CKINV*}
set repeater_depth 64

proc is_repeater {inst} {
  global repeaters
  foreach pattern $repeaters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc next_stage {net {depth 0}} {
  global repeater_depth
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set term [[$iterm getMTerm] getName]
    if {$term eq "SI" || ([string match scan_tail_gate_* [$inst getName]] && $term eq "A")} {
      lappend found $iterm
    } elseif {$term eq "A" && $depth < $repeater_depth && [is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend found {*}[next_stage $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set domains {}
set stream [open $chain_file r]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    dict set domains [lindex $line 1] [lindex $line 2]
  }
}
close $stream
if {[dict size $domains] == 0} {
  utl::error FLW 140 "no chains in $chain_file"
}

set old_links 0
set old_length 0
set old_cross 0
array unset domain_flops
dict for {chain domain} $domains {
  set head_gate [$block findInst scan_head_gate_$chain]
  set tail_gate [$block findInst scan_tail_gate_$chain]
  if {$head_gate == "NULL" || $tail_gate == "NULL"} {
    utl::error FLW 141 "chain $chain has no head or tail gate"
  }
  set net [[$head_gate findITerm Y] getNet]
  set previous ""
  set length 0
  while {1} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      utl::error FLW 142 "chain $chain splits or breaks after $length flops"
    }
    set inst [[lindex $stages 0] getInst]
    if {$inst == $tail_gate} {
      break
    }
    if {[info exists seen($inst)]} {
      utl::error FLW 143 "[$inst getName] is reached twice"
    }
    set seen($inst) $chain
    incr length
    lappend domain_flops($domain) $inst
    if {$previous ne ""} {
      incr old_links
      incr old_length [distance [centre $previous] [centre $inst]]
      if {[[$previous findITerm CLK] getNet] != [[$inst findITerm CLK] getNet]} {
        incr old_cross
      }
    }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend domain_chains($domain) $chain
}

# ORDER BY LEAF
# Flops on one leaf net follow each other, nearest first from where the chain enters
# the leaf, so that a link crosses between leaves only where the leaf is used up.
# Leaves are taken in a serpentine of their centres, so consecutive leaves are near.
proc leaf_order {flops band} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $members]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}] $leaf]
  }
  set rows [dict create]
  foreach item $centres {
    dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
  }
  set ordered {}
  set flip 0
  set point ""
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach item $row {
      set left [dict get $leaves [lindex $item 2]]
      if {$point eq ""} {
        set point [lrange $item 0 1]
      }
      while {[llength $left] > 0} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
          set d [distance $point [centre [lindex $left $i]]]
          if {$best_distance eq "" || $d < $best_distance} {
            set best $i
            set best_distance $d
          }
        }
        set inst [lindex $left $best]
        lappend ordered $inst
        set point [centre $inst]
        set left [lreplace $left $best $best]
      }
    }
    set flip [expr {!$flip}]
  }
  return [list $ordered [dict size $leaves]]
}

proc place_near {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# STITCH AGAIN
# Every SI pin leaves its old link first, so a link buffer that then drives nothing
# can be taken out.
set old_nets {}
foreach domain [array names domain_flops] {
  foreach inst $domain_flops($domain) {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
}
foreach chain [dict keys $domains] {
  set iterm [[$block findInst scan_tail_gate_$chain] findITerm A]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}

set new_links 0
set new_length 0
set new_cross 0
set chain_out [open $chain_file w]
foreach domain [lsort [array names domain_flops]] {
  lassign [leaf_order $domain_flops($domain) [expr {round($band_height * $dbu)}]] ordered leaf_count
  set chains [lsort -integer $domain_chains($domain)]
  set count [llength $ordered]
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    set members [lrange $ordered [expr {$c * $count / [llength $chains]}] \
                   [expr {($c + 1) * $count / [llength $chains] - 1}]]
    if {[llength $members] > $max_chain_length} {
      utl::error FLW 144 "chain $chain would hold [llength $members] flops, over $max_chain_length"
    }
    # The chain must not end on a synchronizer's first stage.
    if {[string match $sync_first_stage [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set head_gate [$block findInst scan_head_gate_$chain]
    set tail_gate [$block findInst scan_tail_gate_$chain]
    set link [[$head_gate findITerm Y] getNet]
    set names {}
    set previous ""
    foreach inst $members {
      [$inst findITerm SI] connect $link
      set link [[$inst findITerm QN] getNet]
      lappend names [$inst getName]
      if {$previous ne ""} {
        incr new_links
        incr new_length [distance [centre $previous] [centre $inst]]
        if {[[$previous findITerm CLK] getNet] != [[$inst findITerm CLK] getNet]} {
          incr new_cross
        }
      }
      set previous $inst
    }
    [$tail_gate findITerm A] connect $link
    place_near $head_gate [centre [lindex $members 0]]
    place_near $tail_gate [centre [lindex $members end]]

    puts $chain_out "chain $chain $domain [llength $names] $names"
    utl::info FLW 145 "chain $chain: $domain, [llength $names] flops, head [lindex $names 0]"
  }
  utl::info FLW 146 "$domain: $count flops on $leaf_count leaf nets"
}
close $chain_out

# LINK REPEATERS LEFT WITHOUT LOADS
set removed 0
while {[llength $old_nets] > 0} {
  set next {}
  foreach net [lsort -unique $old_nets] {
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set buffer [$driver getInst]
    lappend next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  set old_nets $next
}

utl::info FLW 147 [format "scan links before: %d, %d between leaves, %.0f um" \
  $old_links $old_cross [expr {double($old_length) / $dbu}]]
utl::info FLW 148 [format "scan links after: %d, %d between leaves, %.0f um, %d link repeaters removed" \
  $new_links $new_cross [expr {double($new_length) / $dbu}] $removed]
detailed_placement
global_connect
