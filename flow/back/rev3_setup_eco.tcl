source flow/back/load.tcl
source flow/back/parasitics.tcl

# SETUP ECO OF RELEASE 3.0
# On the routed database with spares, before the ECO stage's repairs. Setup repair
# sizes cells and keeps every buffer, and ends where sizing gains nothing more. On
# the paths that miss at the slow corner, or come within the margin below, a pair of
# inverters in series whose first output drives the second alone only restores the
# polarity: its input net takes the loads of its output net, and both cells go.
set margin 5.0

load_stage spares
set block [ord::get_db_block]

# As in the route stage: signals on M2 to M7, clock trunks on M6 and M7 only.
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/rules/clock_layers.tcl
source tools/hooks/net_layers.tcl
keep_nets_on_layers [clock_trunk_nets {clk pclk}] M6-M7

read_routed_parasitics $build_dir/spares.spef {slow fast} $sdc_file
set setup_before [sta::worst_slack -max]
utl::info FLW 601 [format "routed: setup %.2f ps" $setup_before]

# The router follows the edits below from here on.
source tools/hooks/eco/route.tcl
eco_route_open

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The pin's instance and net in the database, or empty for a port.
proc db_pin {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst == "NULL"} {
    utl::error FLW 602 "no instance for pin $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# A pair qualifies when both are inverters of one input, the pair's input net feeds
# the first alone and the first drives only the second, so that no other path sees a
# new load; no port hangs on the nets, and neither cell is kept from repair.
proc pair_ok {first second} {
  if {![is_inverter $first] || ![is_inverter $second] || [$first isDoNotTouch] || [$second isDoNotTouch]} {
    return 0
  }
  set middle [[$first findITerm Y] getNet]
  set out [[$second findITerm Y] getNet]
  set in [[$first findITerm A] getNet]
  foreach net [list $middle $out $in] {
    if {$net == "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
      return 0
    }
  }
  foreach {net load} [list $in $first $middle $second] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] != $load} {
      return 0
    }
  }
  return 1
}

set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
set pairs [dict create]
foreach path $paths {
  set insts {}
  foreach point [get_property $path points] {
    set iterm [db_pin [get_property $point pin]]
    if {$iterm == {} || ![$iterm isOutputSignal]} {
      continue
    }
    lappend insts [$iterm getInst]
  }
  foreach first [lrange $insts 0 end-1] second [lrange $insts 1 end] {
    if {[pair_ok $first $second]} {
      dict set pairs [$first getName] [list $first $second]
    }
  }
}
utl::info FLW 603 "[llength $paths] ends within $margin ps, [dict size $pairs] inverter pairs on their paths"
if {[llength $paths] > 0 && [dict size $pairs] == 0} {
  utl::warn FLW 604 "no inverter pair on the paths that miss"
}

set removed {}
dict for {name pair} $pairs {
  lassign $pair first second
  set in [[$first findITerm A] getNet]
  set middle [[$first findITerm Y] getNet]
  set out [[$second findITerm Y] getNet]
  set moved 0
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] != $second} {
      $iterm disconnect
      $iterm connect $in
      incr moved
    }
  }
  lappend removed "[$first getName] [$second getName] ($moved loads to [$in getName])"
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $out
}
foreach line $removed {
  utl::info FLW 605 "bypassed $line"
}

# Only the changed nets are routed again; no cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set result [eco_route_changed [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $build_dir/setup_eco_drc.rpt]]
utl::info FLW 606 "routed: $result"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

save_stage setup_eco
write_def $build_dir/setup_eco.def
