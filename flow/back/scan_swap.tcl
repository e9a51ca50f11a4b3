source flow/back/load.tcl
load_stage floorplan {slow}
set block [ord::get_db_block]
set db [ord::get_db]

# First stages of dmu_sync stay plain flops, so that no scan path enters a crossing.
set sync_first_stages {*sync*stage1*}

proc scan_master_for {name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    return [format "SDFHx%s_ASAP7_75t_%s" [expr {min($drive, 4)}] $vt]
  }
  return ""
}

set scan_en_net [[$block findBTerm scan_en] getNet]

# FIND FLOPS
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }
  set scan_name [scan_master_for $master_name]
  if {$scan_name == ""} {
    utl::error FLW 101 "$name: $master_name has no scan flop of the same function"
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master == "NULL"} {
    utl::error FLW 102 "$scan_name is not in the libraries read"
  }

  # SWAP
  # The masters differ in their pins, so a new instance takes the old one's name and nets.
  set nets {}
  foreach term {D CLK QN} {
    set iterm [$inst findITerm $term]
    lappend nets $term [$iterm getNet]
    $iterm disconnect
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$status != "NONE" && $status != "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 103 "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  utl::info FLW 104 "  kept $name"
}
if {$swapped == 0} {
  utl::error FLW 105 "scan swap found no flop"
}

save_stage scan
