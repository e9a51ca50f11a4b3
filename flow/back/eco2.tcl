source flow/back/load.tcl
load_stage start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $build_dir/spare_plan.tcl

# LAYERS
# As in the route stage: signals on M2 to M7, clock trunks on M6 and M7 only.
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/rules/clock_layers.tcl
source tools/hooks/net_layers.tcl
keep_nets_on_layers [clock_trunk_nets {clk pclk}] M6-M7

# The router follows the edits below from here on.
set_propagated_clock [all_clocks]
source tools/hooks/eco/route.tcl
eco_route_open

# SPARES
# Each spare goes to the free run that the plan chose for it, near its cluster's
# centre. Every signal input, clock pins included, goes to the cluster's tie-low
# net, and every output stays open.
proc master_of {name} {
  global db
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 301 "$name is not in the libraries read"
  }
  return $master
}

set tie_nets [dict create]
foreach cluster $spare_clusters {
  set name [lindex $cluster 0]
  dict set tie_nets $name [odb::dbNet_create $block ${name}_tie_lo]
}

set new_insts {}
set tie_count 0
foreach spare $spare_cells {
  lassign $spare name master_name x y orientation cluster
  set inst [odb::dbInst_create $block [master_of $master_name] $name]
  set net [dict get $tie_nets $cluster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[string match TIE* $master_name] && [$iterm isOutputSignal]} {
      $iterm connect $net
      incr tie_count
    }
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}
if {$tie_count != [dict size $tie_nets]} {
  utl::error FLW 302 "$tie_count tie cells for [dict size $tie_nets] clusters"
}
utl::info FLW 302 "ECO 2: [dict size $tie_nets] clusters, [expr {[llength $new_insts] - $tie_count}] spares, $tie_count tie cells"

# ROOM FOR THE SPARES
# Fillers and decaps under each spare and the site beside it give way. Every other
# cell is locked, so the legalizer only confirms the planned places.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers_by_row [dict create]
foreach other [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
    dict lappend fillers_by_row [[$other getBBox] yMin] $other
  }
}
set removed_fillers 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $site}]
  set right [expr {[$box xMax] + $site}]
  set row [$box yMin]
  if {![dict exists $fillers_by_row $row]} {
    continue
  }
  set kept {}
  foreach other [dict get $fillers_by_row $row] {
    set other_box [$other getBBox]
    if {[$other_box xMax] > $left && [$other_box xMin] < $right} {
      odb::dbInst_destroy $other
      incr removed_fillers
    } else {
      lappend kept $other
    }
  }
  dict set fillers_by_row $row $kept
}
utl::info FLW 303 "$removed_fillers fillers and decaps removed for the spares"

set planned [dict create]
foreach inst $new_insts {
  dict set planned $inst [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {inst location} $planned {
  if {[$inst getLocation] != $location} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 304 "the legalizer moved $moved spares from their planned places"
}

# Spares and their ties are kept from every later optimization.
foreach inst $new_insts {
  $inst setDoNotTouch 1
}
dict for {cluster net} $tie_nets {
  $net setDoNotTouch 1
}

global_connect
save_stage eco2_placed

# ROUTE THE TIE NETS
# Release cells are locked, so only the spares may still move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set result [eco_route_changed [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $build_dir/final_drc.rpt]]
utl::info FLW 305 "routed: $result"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# FILL
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO2_FILLER_ $fillers
global_connect
check_placement

set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO2_FILLER_* [$inst getName]]} {
    incr refilled
  }
}
utl::info FLW 306 "$refilled fillers and decaps put back"

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP* ECO1_FILLER* ECO2_FILLER*} $build_dir/final.v
