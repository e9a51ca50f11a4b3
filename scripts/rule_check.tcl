# Check of the three layout rules on a routed layout: reserved tracks, clock layers and
# padding. Reads pitch, width, offset and spacing table of M6 and M7 from the text of the
# kit's technology LEF, pin shapes from its cell and SRAM LEFs, and the site width.

set design $::env(RULE_DESIGN)
set lefs $::env(RULE_LEFS)
set report_file $::env(RULE_REPORT)
set clock_ports {clk pclk}
if {[info exists ::env(RULE_CLOCKS)]} {
  set clock_ports $::env(RULE_CLOCKS)
}

# SETTINGS
set reserved_layers {M6 M7}
set reserved_every 5                   ;# one track in five, counted from the die origin
set access_layers {M1 M2 M3 M4 M5}
set access_stub 1.0                    ;# um from the pin shape, pin access bound
set padding_sites 1
set padding_pin_count 6

# READ
if {[string match *.def $design]} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $report_file w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# NEAREST CASES
# Each rule keeps its 20 cases with the smallest key. Candidates are pruned
# in batches, so a full layout costs one sort per thousand shapes.
set nearest_count 20
array unset nearest
array unset nearest_cutoff

proc note_case {rule key line} {
  global nearest nearest_cutoff nearest_count
  if {[info exists nearest_cutoff($rule)] && $key > $nearest_cutoff($rule)} {
    return
  }
  lappend nearest($rule) [list $key $line]
  if {[llength $nearest($rule)] >= 1000} {
    set nearest($rule) [lrange [lsort -real -index 0 $nearest($rule)] 0 [expr {$nearest_count - 1}]]
    set nearest_cutoff($rule) [lindex $nearest($rule) end 0]
  }
}

proc nearest_cases {rule} {
  global nearest nearest_count
  if {![info exists nearest($rule)]} {
    return {}
  }
  set cases {}
  foreach item [lrange [lsort -real -index 0 $nearest($rule)] 0 [expr {$nearest_count - 1}]] {
    lappend cases [lindex $item 1]
  }
  return $cases
}

# TECHNOLOGY LEF
# Pitch, width, offset and the spacing table of the reserved layers are read
# from the LEF text, so that the check does not take them from the layout.
set tech_lef [lindex $lefs 0]
set stream [open $tech_lef]
set lef_text [read $stream]
close $stream
array unset lef_layer
foreach name $reserved_layers {
  if {![regexp "\nLAYER $name\\s*\n(.*?)\nEND $name\\s*\n" $lef_text -> body]} {
    error "layer $name not found in $tech_lef"
  }
  regexp {DIRECTION\s+(\w+)} $body -> direction
  regexp {\n\s*PITCH\s+([0-9.]+)} $body -> pitch
  regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width
  set offset ""
  regexp {\n\s*OFFSET\s+([-0-9.]+)} $body -> offset
  # SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH w0 s0 WIDTH w1 s1 ...
  set table {}
  if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.]+\s+([^;]*);} $body -> rows]} {
    foreach {keyword row_width row_spacing} $rows {
      lappend table [list $row_width $row_spacing]
    }
  }
  if {$table == {}} {
    regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing
    set table [list [list 0 $spacing]]
  }
  set lef_layer($name,direction) $direction
  set lef_layer($name,pitch) [expr {round($pitch * $dbu)}]
  set lef_layer($name,width) [expr {round($width * $dbu)}]
  set lef_layer($name,table) $table
  set lef_layer($name,offset) $offset
}

# Spacing a shape of this width needs from a minimum-width wire
proc needed_spacing {layer shape_width} {
  global lef_layer dbu
  set spacing 0
  foreach row $lef_layer($layer,table) {
    lassign $row row_width row_spacing
    if {$shape_width >= round($row_width * $dbu)} {
      set spacing [expr {round($row_spacing * $dbu)}]
    }
  }
  return $spacing
}

# RESERVED TRACKS
# Without an OFFSET in the LEF, the first track is the one that the layout's
# track grid puts nearest the die origin.
array unset reserved
foreach name $reserved_layers {
  set layer [$tech findLayer $name]
  set pitch $lef_layer($name,pitch)
  set horizontal [expr {$lef_layer($name,direction) == "HORIZONTAL"}]
  set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  if {$lef_layer($name,offset) != ""} {
    set first [expr {$low + round($lef_layer($name,offset) * $dbu)}]
    set source "LEF offset"
  } else {
    set grid [$block findTrackGrid $layer]
    if {$grid == "NULL"} {
      error "$name has no OFFSET in the LEF and no track grid in the layout"
    }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex [lsort -integer $tracks] 0]
    set first [expr {$low + (($first - $low) % $pitch)}]
    set source "track grid"
  }
  set step [expr {$pitch * $reserved_every}]
  set reserved($name,first) $first
  set reserved($name,step) $step
  set reserved($name,horizontal) $horizontal
  set reserved($name,half) [expr {$lef_layer($name,width) / 2}]
  puts $report "reserved $name: first track [um $first] ($source), every [um $step] um, wire [um $lef_layer($name,width)] um"
}

# Centre of a reserved track that a shape spanning low to high comes too near
proc reserved_conflict {name low high shape_width} {
  global reserved
  set keep [expr {$reserved($name,half) + [needed_spacing $name $shape_width]}]
  set first $reserved($name,first)
  set step $reserved($name,step)
  set k [expr {int(floor(double($low - $keep - $first) / $step))}]
  for {} {$first + $k * $step < $high + $keep} {incr k} {
    set centre [expr {$first + $k * $step}]
    if {$k < 0} {
      continue
    }
    if {$high > $centre - $keep && $low < $centre + $keep} {
      return $centre
    }
  }
  return ""
}

# Distance from the shape's nearer edge to the nearest reserved track centre,
# negative when the centre lies inside the shape
proc note_reserved {what name x0 y0 x1 y1 low high shape_width} {
  global reserved
  set required [expr {$reserved($name,half) + [needed_spacing $name $shape_width]}]
  set first $reserved($name,first)
  set step $reserved($name,step)
  set below [expr {max(0, int(floor(double($low - $first) / $step)))}]
  set distance ""
  foreach k [list $below [expr {$below + 1}] [expr {$below + 2}]] {
    set centre [expr {$first + $k * $step}]
    set reach [expr {max($low - $centre, $centre - $high)}]
    if {$distance == "" || $reach < $distance} {
      set distance $reach
      set nearest_centre $centre
    }
    if {$centre >= $high} {
      break
    }
  }
  set slack [expr {$distance - $required}]
  note_case reserved $slack [format "%-5s %9s %9s %9s %9s  %9s %9s %9s %9s  %s" \
    $name [um $x0] [um $y0] [um $x1] [um $y1] \
    [um $nearest_centre] [um $distance] [um $required] [um $slack] $what]
}

set reserved_count 0
proc check_reserved {what name x0 y0 x1 y1} {
  global reserved reserved_layers reserved_count report
  if {[lsearch -exact $reserved_layers $name] < 0} {
    return
  }
  set shape_width [expr {min($x1 - $x0, $y1 - $y0)}]
  if {$reserved($name,horizontal)} {
    set centre [reserved_conflict $name $y0 $y1 $shape_width]
    note_reserved $what $name $x0 $y0 $x1 $y1 $y0 $y1 $shape_width
  } else {
    set centre [reserved_conflict $name $x0 $x1 $shape_width]
    note_reserved $what $name $x0 $y0 $x1 $y1 $x0 $x1 $shape_width
  }
  if {$centre != ""} {
    incr reserved_count
    if {$reserved_count <= 200} {
      puts $report "reserved $name $what ([um $x0] [um $y0]) ([um $x1] [um $y1]) near track at [um $centre]"
    }
  }
}

# Master geometry in the layout, for the orientations that rows and macros use
proc placed_box {inst box} {
  set bbox [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
    }
    MY {
      return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMin] + $y1}]]
    }
    MX {
      return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y0}]]
    }
    R180 {
      return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMax] - $y0}]]
    }
  }
  error "[$inst getName]: orientation [$inst getOrient] not handled"
}

# SHAPES OF NETS
proc via_boxes {shape} {
  set boxes {}
  set via [$shape getTechVia]
  lassign [$shape getViaXY] vx vy
  if {$via != "NULL"} {
    set list [$via getBoxes]
  } else {
    set list [[$shape getVia] getBoxes]
  }
  foreach box $list {
    set layer [$box getTechLayer]
    if {$layer == "NULL" || [$layer getType] != "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                        [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
  }
  return $boxes
}

proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lappend boxes {*}[via_boxes $shape]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via == "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                                [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
          }
        }
      } else {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# (b) every shape of ours on a reserved layer
foreach net [$block getNets] {
  foreach item [net_boxes $net] {
    check_reserved "net [$net getName]" {*}$item
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_reserved "pin [$bterm getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
      check_reserved "obstruction of [$inst getName]" [$layer getName] {*}[placed_box $inst $obs]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
          check_reserved "pin [$inst getName]/[$mterm getName]" [$layer getName] {*}[placed_box $inst $box]
        }
      }
    }
  }
}
foreach fill [$block getFills] {
  set rect [odb::new_Rect 0 0 0 0]
  $fill getRect $rect
  check_reserved fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# (a) CLOCK WIRE ABOVE THE LEAF BUFFERS
# The clock network is traced from the clock ports through buffers, inverters
# and clock gates. A net of it that reaches no other cell's pin (a register or
# macro clock pin) lies above the leaf buffers.
proc passes_clock {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  set term [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name] && $term == "A"} {
    return Y
  }
  if {[regexp {^ICG} $master_name] && $term == "CLK"} {
    return GCLK
  }
  return ""
}

set clock_nets {}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "clock port $port not found"
  }
  lappend pending [$bterm getNet]
}
array unset seen
set trunk_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists seen([$net getId])]} {
    continue
  }
  set seen([$net getId]) 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] != "INPUT"} {
      continue
    }
    set output [passes_clock $iterm]
    if {$output == ""} {
      set leaf 1
      continue
    }
    set next [[[$iterm getInst] findITerm $output] getNet]
    if {$next != "NULL"} {
      lappend pending $next
    }
  }
  if {!$leaf} {
    lappend trunk_nets $net
  }
}

# A shape is pin access if it lies within the stub bound of one of the net's
# pin shapes, so the via stack on a pin and a short jog next to it pass.
set stub_limit [expr {round($access_stub * $dbu)}]
set access_count 0
set access_length 0
foreach net $trunk_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [placed_box $inst $box]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach item [net_boxes $net] {
    lassign $item name x0 y0 x1 y1
    if {[lsearch -exact $access_layers $name] < 0} {
      continue
    }
    set reach ""
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set overhang [expr {max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1)}]
      if {$reach == "" || $overhang < $reach} {
        set reach $overhang
      }
    }
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$reach == ""} {
      note_case clock [expr {-$length}] [format "%-40s %-5s %9s %9s %9s %9s" \
        [$net getName] $name [um $length] "no pin" [um $stub_limit] "no pin"]
    } else {
      note_case clock [expr {-$length}] [format "%-40s %-5s %9s %9s %9s %9s" \
        [$net getName] $name [um $length] [um $reach] [um $stub_limit] [um [expr {$stub_limit - $reach}]]]
    }
    if {$reach == "" || $reach > $stub_limit} {
      incr access_count
      incr access_length [expr {max($x1 - $x0, $y1 - $y0)}]
      if {$access_count <= 200} {
        puts $report "clock [$net getName] $name ([um $x0] [um $y0]) ([um $x1] [um $y1]) beyond pin access"
      }
    }
  }
}

# (c) PADDING
# Fillers and decaps do not count as neighbours. A cell at the end of its row
# has nothing beside it on that side.
proc padded_kind {master} {
  global padding_pin_count
  set name [$master getName]
  if {[regexp {^(SDF|ICG)} $name]} {
    return 1
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] >= 0} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins >= $padding_pin_count}]
}

array unset kind_of
array unset row_cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_SPACER" || [$master getType] == "BLOCK" || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$padding_sites * $site_width}]
set die_width [expr {[$die xMax] - [$die xMin]}]

proc sites {distance} {
  global site_width
  if {$distance % $site_width == 0} {
    return [expr {$distance / $site_width}]
  }
  return [format %.2f [expr {double($distance) / $site_width}]]
}
set padding_count 0
set padded_total 0
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists kind_of($name)]} {
      set kind_of($name) [padded_kind $master]
    }
    if {!$kind_of($name)} {
      continue
    }
    incr padded_total
    set short ""
    set gaps {}
    set left_gap "row end"
    set right_gap "row end"
    if {$i > 0} {
      set left_edge [lindex [lindex $cells [expr {$i - 1}]] 1]
      if {$x0 - $left_edge < $pad} {
        set short left
      }
      lappend gaps [expr {$x0 - $left_edge}]
      set left_gap [sites [expr {$x0 - $left_edge}]]
    }
    if {$i < $count - 1} {
      set right_edge [lindex [lindex $cells [expr {$i + 1}]] 0]
      if {$right_edge - $x1 < $pad} {
        set short "$short right"
      }
      lappend gaps [expr {$right_edge - $x1}]
      set right_gap [sites [expr {$right_edge - $x1}]]
    }

    # A cell alone in its row sorts last and shows no margin
    if {$gaps == {}} {
      set key [expr {$die_width + 1}]
      set margin "-"
    } else {
      set key [tcl::mathfunc::min {*}$gaps]
      set margin [sites [expr {$key - $pad}]]
    }
    note_case padding $key [format "%-50s %-26s %12s %9s %9s %9s %9s" \
      [$inst getName] $name "[um $x0] [um $y]" $left_gap $right_gap $padding_sites $margin]
    if {$short != ""} {
      incr padding_count
      if {$padding_count <= 200} {
        puts $report "padding [$inst getName] ($name) at ([um $x0] [um $y]) lacks a site on the [string trim $short]"
      }
    }
  }
}

# NEAREST CASES BY RULE
# Written ahead of the counts, which stay the last lines of the report. A rule
# whose list comes out empty fails the check, because an empty list means
# that its shapes or cells were not found.
set unlisted {}
set sections [list \
  clock "clock layers: the $nearest_count longest clock pieces on [join $access_layers ,] of the [llength $trunk_nets] nets above the leaves, by length (um). Reach is how far a piece extends past the nearest of its net's pin shapes, margin is the stub bound less the reach." \
  [format "%-40s %-5s %9s %9s %9s %9s" net layer length reach bound margin] \
  reserved "reserved tracks: the $nearest_count shapes on [join $reserved_layers ,] nearest a reserved track's keep-out (um). Track is the reserved track centre (y on horizontal, x on vertical layers), distance runs from the shape's nearer edge to it, required is half the reserved wire plus the spacing for the shape's width, margin is distance less required." \
  [format "%-5s %9s %9s %9s %9s  %9s %9s %9s %9s  %s" layer x0 y0 x1 y1 track distance required margin shape] \
  padding "padding: the $nearest_count padded cells with the least free space beside them, in sites of [um $site_width] um. Margin is the smaller gap less the $padding_sites site required. Fillers and decaps do not count as neighbours." \
  [format "%-50s %-26s %12s %9s %9s %9s %9s" cell master "x y (um)" left right required margin]]
foreach {rule title heading} $sections {
  set cases [nearest_cases $rule]
  puts $report ""
  puts $report "nearest $title"
  if {$cases == {}} {
    puts $report "no cases found"
    lappend unlisted $rule
    continue
  }
  puts $report $heading
  foreach line $cases {
    puts $report $line
  }
}
puts $report ""
if {$unlisted != {}} {
  puts "nearest cases not found for: [join $unlisted {, }]"
}

# SUMMARY
set lines [list \
  "clock_wire_beyond_pin_access $access_count ([um $access_length] um on [join $access_layers ,], [llength $trunk_nets] nets above the leaves, stub bound $access_stub um)" \
  "shapes_near_reserved_tracks $reserved_count" \
  "unpadded_cells $padding_count (of $padded_total padded cells)"]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
if {$access_count + $reserved_count + $padding_count > 0 || $unlisted != {}} {
  puts "RULE CHECK FAIL"
  exit 1
}
puts "RULE CHECK PASS"
exit 0
