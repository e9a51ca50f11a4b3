set build_dir $::env(BUILD_DIR)
set stage $::env(CHECK_STAGE)
set pending_file signoff/pending
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/back/load.tcl
source flow/back/parasitics.tcl
load_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Rows of signoff/pending that excuse a miss
set pending {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $stream
}
proc excused {patterns} {
  global pending
  foreach key $pending {
    foreach pattern $patterns {
      if {[string match $pattern $key]} {
        return $key
      }
    }
  }
  return ""
}

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

# PLACEMENT AND MACROS
set legal [expr {![catch {check_placement} message]}]
result placement $legal [expr {$legal ? "legal" : $message}]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  # Each row's read pins face the band: the north row upright, the south row mirrored in y.
  set faces_band [expr {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax] ? {MX R180} : {R0 MY}}]
  if {[$inst getOrient] ni $faces_band} {
    lappend bad_macros "$name in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend bad_macros "$name off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend bad_macros "$name overlaps $other"
    }
  }
}
result macros [expr {[llength $bad_macros] == 0}] \
  "[llength $macros] macros[expr {[llength $bad_macros] ? ": [join [lrange $bad_macros 0 3] {; }]" : ""}]"

# SUPPLIES
set floating 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {$floating == 0}] "$floating supply pins unconnected[expr {$floating ? ", such as $example" : ""}]"

# ROUTING
if {$stage != "placed" && $stage != "cts"} {
  set unrouted 0
  set example ""
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] == "NULL"} {
      incr unrouted
      set example [$net getName]
    }
  }
  result routed [expr {$unrouted == 0}] "$unrouted nets without wires[expr {$unrouted ? ", such as $example" : ""}]"

  set violations 0
  set report $build_dir/${stage}_drc.rpt
  if {![file exists $report]} {
    result "router violations" 0 "no report $report"
  } else {
    set stream [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    set key [excused {dmu:routing dmu:routing:*}]
    result "router violations" [expr {$violations == 0 || $key != ""}] \
      "$violations in $report[expr {$violations && $key != "" ? ", pending as $key" : ""}]"
  }
  read_routed_parasitics $build_dir/$stage.spef {slow fast} $sdc_file
} else {
  estimate_parasitics -placement
}

# SLACK
# Setup at the slow corner and hold at the fast one. A routed stage is timed as sign-off
# times it, so a miss there always fails. Placement estimates may miss where
# signoff/pending lists the miss.
foreach {side patterns corner} {max {dmu:slack dmu:slack:setup*} slow min {dmu:slack dmu:slack:*hold*} fast} {
  set slack [sta::worst_slack -$side -corner $corner]
  set key [expr {$stage in {placed cts} ? [excused $patterns] : ""}]
  result [expr {$side == "max" ? "setup" : "hold"}] [expr {$slack >= 0 || $key != ""}] \
    [format "worst slack %.1f ps at the %s corner%s" $slack $corner [expr {$slack < 0 && $key != "" ? ", pending as $key" : ""}]]
}

if {$failures > 0} {
  puts "LAYOUT CHECK FAIL: $failures"
  exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
