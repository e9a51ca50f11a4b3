source flow/back/load.tcl
load_stage start
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

# Database names escape the brackets of a Verilog name.
proc find_cell {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst == "NULL"} {
    utl::error FLW 501 "$name is not in the layout"
  }
  return $inst
}

proc pin_net {inst term} {
  set iterm [$inst findITerm $term]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 502 "[$inst getName]/$term is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The logic cell behind a register input, past any hold or repair buffers
proc logic_driver {net pattern} {
  set inst [net_driver $net]
  while {$inst != "NULL" && [is_buffer $inst]} {
    set inst [net_driver [pin_net $inst A]]
  }
  if {$inst == "NULL" || ![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 503 "[$net getName] is not driven by a cell $pattern"
  }
  return $inst
}

# The register behind a net through buffers and inverters, and the inversions on the way
proc net_source {net} {
  set inversions 0
  set inst [net_driver $net]
  while {$inst != "NULL" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set inst [net_driver [pin_net $inst A]]
  }
  return [list $inst $inversions]
}

# An input port reaches the logic through its port buffer and any hold buffer before it.
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [pin_net $inst Y]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# RELEASE NETS
# The commit request synchronizer takes the core reset as (rst & in) into its first
# stage and as ~(stage1_n | rst_n) into its second, so both polarities of the core
# reset are found at its inputs and traced back to the reset register.
set request_stage1 [find_cell {u_cdc.u_commit_req_sync.stage1$_DFF_P_}]
set request_stage2 [find_cell {u_cdc.u_commit_req_sync.stage2$_DFF_P_}]
set reset_register [find_cell {u_cdc.rst_n_local$_DFF_P_}]
set request_stage1_n [pin_net $request_stage1 QN]
set request_n [pin_net $request_stage2 QN]

set reset_net ""
set stage1_logic [logic_driver [pin_net $request_stage1 D] AND2x*]
foreach term {A B} {
  set net [pin_net $stage1_logic $term]
  lassign [net_source $net] source inversions
  if {$source == $reset_register && $inversions % 2 == 1} {
    set reset_net $net
  }
}
set reset_n_net ""
set stage2_logic [logic_driver [pin_net $request_stage2 D] NOR2x*]
foreach term {A B} {
  set net [pin_net $stage2_logic $term]
  if {$net == $request_stage1_n} {
    continue
  }
  lassign [net_source $net] source inversions
  if {$source == $reset_register && $inversions % 2 == 0} {
    set reset_n_net $net
  }
}
if {$reset_net == "" || $reset_n_net == ""} {
  utl::error FLW 504 "the core reset is not found at the commit request synchronizer"
}
set presetn_net [port_net presetn]
utl::info FLW 505 "core reset [$reset_net getName], inverted [$reset_n_net getName], presetn [$presetn_net getName], request_n [$request_n getName]"

# SPARES
# The nearest cluster to the request's second stage whose cells are all unused.
set kinds {flop0 flop1 and2 nor2 or4}

proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![string match spare_c*_tie_lo [$net getName]]} {
      return 0
    }
  }
  return 1
}

set target [center $request_stage2]
set cluster ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_flop0$} [$inst getName] -> name]} {
    continue
  }
  set usable 1
  foreach kind $kinds {
    set cell [$block findInst ${name}_$kind]
    if {$cell == "NULL" || ![spare_unused $cell]} {
      set usable 0
    }
  }
  set gap [distance [center $inst] $target]
  if {$usable && ($cluster == "" || $gap < $cluster_gap)} {
    set cluster $name
    set cluster_gap $gap
  }
}
if {$cluster == ""} {
  utl::error FLW 506 "no spare cluster has the cells of ECO 4 unused"
}
utl::info FLW 507 "cluster $cluster, [format %.1f [expr {double($cluster_gap) / $dbu}]] um from the commit request synchronizer"
foreach kind $kinds {
  set spare($kind) [find_cell ${cluster}_$kind]
}

# The spares and their tie nets are do-not-touch: the used ones are released for the
# edit and marked again after it.
set tie_net [$block findNet ${cluster}_tie_lo]
$tie_net setDoNotTouch 0
foreach kind $kinds {
  $spare($kind) setDoNotTouch 0
}

proc wire {inst term net} {
  set iterm [$inst findITerm $term]
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# SYNCHRONIZER OF PRESETN
# Two stages under the core reset, as synthesis builds dmu_sync: (rst & presetn) into
# the first, ~(stage1_n | rst_n) into the second, whose QN is high while the APB side
# is held in reset.
set stage1_next [new_net eco4_apb_up_stage1_next]
set stage1_n [new_net eco4_apb_up_stage1_n]
set stage2_next [new_net eco4_apb_up_stage2_next]
set apb_down [new_net eco4_apb_down]
wire $spare(and2) A $reset_net
wire $spare(and2) B $presetn_net
wire $spare(and2) Y $stage1_next
wire $spare(flop0) D $stage1_next
wire $spare(flop0) QN $stage1_n
wire $spare(nor2) A $stage1_n
wire $spare(nor2) B $reset_n_net
wire $spare(nor2) Y $stage2_next
wire $spare(flop1) D $stage2_next
wire $spare(flop1) QN $apb_down

# QUALIFIED REQUEST
# Every logic load of the synchronized request moves to (request_n | apb_down), so the
# core takes no set and drops its acknowledge while presetn is low. A scan input, and a
# hold or link buffer that leads only to scan inputs, stays on the flop's own output, so
# the chain is unchanged.
proc scan_only {net {depth 0}} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI"} {
      continue
    }
    if {$depth < 64 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [scan_only [pin_net $inst Y] [expr {$depth + 1}]]} {
      continue
    }
    return 0
  }
  return [expr {$loads > 0}]
}

set live_n [new_net eco4_commit_live_n]
set moved 0
set kept 0
foreach iterm [$request_n getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] == "SI" || ([is_buffer $inst] && [scan_only [pin_net $inst Y]])} {
    incr kept
    continue
  }
  set load [$iterm getInst]
  set term [[$iterm getMTerm] getName]
  $iterm disconnect
  [$load findITerm $term] connect $live_n
  incr moved
}
wire $spare(or4) A $request_n
wire $spare(or4) B $apb_down
wire $spare(or4) Y $live_n
utl::info FLW 508 "$moved loads of [$request_n getName] moved to [$live_n getName], $kept on the scan chain kept"
if {$moved == 0} {
  utl::error FLW 509 "the synchronized commit request has no logic load"
}

# CLOCK LEAF
# Both flops join the nearest ungated clk leaf net that keeps within the largest
# leaf's sink count with them. Their scan pins stay on the tie net.
proc ungated_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [$bterm getName]
    }
  }
  set inst [net_driver $net]
  if {$inst != "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return [ungated_source [pin_net $inst A]]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || [string match spare_c* [$inst getName]] \
      || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net == "NULL" || [info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  if {[ungated_source $net] == "clk"} {
    lappend leaves $net
  }
}
set most_sinks 0
foreach net $leaves {
  set sinks($net) [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set most_sinks [expr {max($most_sinks, $sinks($net))}]
}
set flop_point [center $spare(flop0)]
set leaf ""
foreach net $leaves {
  set gap [distance [center [net_driver $net]] $flop_point]
  if {$sinks($net) + 2 <= $most_sinks && ($leaf == "" || $gap < $leaf_gap)} {
    set leaf $net
    set leaf_gap $gap
  }
}
if {$leaf == ""} {
  utl::error FLW 510 "no clk leaf with room for two flops"
}
wire $spare(flop0) CLK $leaf
wire $spare(flop1) CLK $leaf
utl::info FLW 511 "[$spare(flop0) getName] and [$spare(flop1) getName] clocked by [$leaf getName], $sinks($leaf) sinks before (largest leaf $most_sinks), driver [format %.1f [expr {double($leaf_gap) / $dbu}]] um away"

foreach kind $kinds {
  foreach iterm [$spare($kind) getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] == $tie_net} {
      utl::info FLW 512 "[$spare($kind) getName]/[[$iterm getMTerm] getName] stays tied low"
    }
  }
  $spare($kind) setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# ROUTE THE CHANGED NETS
# Every cell is locked, so the router changes metal and vias only.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set result [eco_route_changed [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $build_dir/final_drc.rpt]]
utl::info FLW 513 "routed: $result"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The RTL registers that the two flops hold, for the equivalence check's renamed copy
set renamed [open $build_dir/eco4_renamed.txt w]
puts $renamed "[$spare(flop0) getName]=u_cdc.u_apb_up_sync.stage1\$_DFF_P_ [$spare(flop1) getName]=u_cdc.u_apb_up_sync.stage2\$_DFF_P_"
close $renamed

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP* ECO1_FILLER* ECO2_FILLER*} $build_dir/final.v
