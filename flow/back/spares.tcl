source flow/back/load.tcl
load_stage route
set block [ord::get_db_block]
set db [ord::get_db]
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
# The plan of release 1.2 on the routed layout, before fill: each spare goes to the
# free run chosen for it near its cluster's centre. Every signal input, clock pins
# included, goes to the cluster's tie-low net, and every output stays open.
set tie_nets [dict create]
foreach cluster $spare_clusters {
  set name [lindex $cluster 0]
  dict set tie_nets $name [odb::dbNet_create $block ${name}_tie_lo]
}

set new_insts {}
set tie_count 0
foreach spare $spare_cells {
  lassign $spare name master_name x y orientation cluster
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 401 "$master_name is not in the libraries read"
  }
  set inst [odb::dbInst_create $block $master $name]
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
  utl::error FLW 402 "$tie_count tie cells for [dict size $tie_nets] clusters"
}
utl::info FLW 402 "spares: [dict size $tie_nets] clusters, [expr {[llength $new_insts] - $tie_count}] spares, $tie_count tie cells"

# LEGAL PLACES
# Every other cell is locked, so the legalizer only confirms the planned places.
proc lock_others {new_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set planned [dict create]
foreach inst $new_insts {
  dict set planned $inst [$inst getLocation]
}
set locked [lock_others $new_insts]
detailed_placement
check_placement
unlock $locked
set moved 0
dict for {inst location} $planned {
  if {[$inst getLocation] != $location} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 403 "the legalizer moved $moved spares from their planned places"
}

# Spares and their ties are kept from every later repair.
foreach inst $new_insts {
  $inst setDoNotTouch 1
}
dict for {cluster net} $tie_nets {
  $net setDoNotTouch 1
}
global_connect

# ROUTE THE TIE NETS
set locked [lock_others $new_insts]
set result [eco_route_changed [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $build_dir/spares_drc.rpt]]
utl::info FLW 404 "routed: $result"
unlock $locked

save_stage spares
write_def $build_dir/spares.def
