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
    utl::error FLW 401 "$name is not in the layout"
  }
  return $inst
}

proc pin_net {inst term} {
  set iterm [$inst findITerm $term]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 402 "[$inst getName]/$term is not connected"
  }
  return [$iterm getNet]
}

# The cell that drives a net, which must be of the master expected
proc driver {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $pattern [[$inst getMaster] getName]]} {
        utl::error FLW 403 "[$net getName] is driven by [[$inst getMaster] getName], not $pattern"
      }
      return $inst
    }
  }
  utl::error FLW 404 "[$net getName] has no driver"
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
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [pin_net $inst Y]
  }
  return $net
}

# RELEASE NETS
# Found from the registers they feed, each through the cell that synthesis made of it.
# The enable register bit 0 takes (~hold & rst & wdata) | (q & hold) in an AO32, whose
# hold term is an OA21 of the IRQ_ENABLE address miss and the write strobe, under reset.
set enable0_logic [driver [pin_net [find_cell {u_apb.irq_enable[0]$_DFFE_PP_}] D] AO32x1*]
set hold_net [pin_net $enable0_logic B2]
set load_net [pin_net $enable0_logic A1]
set hold_logic [driver $hold_net OA21x2*]
set address_miss_net [pin_net $hold_logic A1]
set reset_net [pin_net [find_cell {u_apb.apb_pready$_DFF_P_}] D]
if {[pin_net $hold_logic B] != $reset_net} {
  utl::error FLW 405 "the hold term of IRQ_ENABLE is not under the APB reset"
}
# Read data bit 0 loads in the setup cycle through an AO32, whose first input is the
# setup phase under reset.
set setup_net [pin_net [driver [pin_net [find_cell {u_apb.apb_prdata[0]$_DFFE_PP_}] D] AO32x1*] A1]
set write_data_net [port_net {apb_pwdata[8]}]
set loaded_qn_net [pin_net [find_cell {u_apb.u_loaded_sync.stage2$_DFF_P_}] QN]
set irq_register [find_cell {u_apb.irq$_DFF_P_}]
set read_register [find_cell {u_apb.apb_prdata[8]$_DFFE_PP_}]
set irq_next_net [pin_net $irq_register D]
set read_next_net [pin_net $read_register D]

# SPARES
# Cluster spare_c061 stands among the interrupt registers of u_apb, and spare_c025 beside
# the read data register of bit 8.
set flop [find_cell spare_c061_flop0]
set spares [list $flop [find_cell spare_c061_inv] [find_cell spare_c061_and2] [find_cell spare_c061_select] \
  [find_cell spare_c061_nor2] [find_cell spare_c061_andor] [find_cell spare_c025_nor2] [find_cell spare_c025_andor]]

# The spares and their tie nets are do-not-touch since release 1.2: the used ones are
# released for the edit and marked again after it.
set tie_nets {}
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [string match spare_c*_tie_lo [$net getName]] && $net ni $tie_nets} {
      lappend tie_nets $net
      $net setDoNotTouch 0
    }
  }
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

# Enable bit: D = (~hold & rst & wdata[8]) | (q & hold), q from the flop's QN
set enable_qn [new_net eco3_irq_enable_loaded_qn]
set enable_q [new_net eco3_irq_enable_loaded]
set write_bit [new_net eco3_write_bit]
set enable_next [new_net eco3_irq_enable_loaded_next]
wire $flop QN $enable_qn
wire $flop D $enable_next
wire [find_cell spare_c061_inv] A $enable_qn
wire [find_cell spare_c061_inv] Y $enable_q
wire [find_cell spare_c061_and2] A $reset_net
wire [find_cell spare_c061_and2] B $write_data_net
wire [find_cell spare_c061_and2] Y $write_bit
wire [find_cell spare_c061_select] A1 $load_net
wire [find_cell spare_c061_select] A2 $write_bit
wire [find_cell spare_c061_select] B1 $enable_q
wire [find_cell spare_c061_select] B2 $hold_net
wire [find_cell spare_c061_select] Y $enable_next

# Interrupt: irq next = old next | (rst & loaded & enable)
set irq_term [new_net eco3_irq_loaded_term]
set irq_next [new_net eco3_irq_next]
wire [find_cell spare_c061_nor2] A $loaded_qn_net
wire [find_cell spare_c061_nor2] B $enable_qn
wire [find_cell spare_c061_nor2] Y $irq_term
wire [find_cell spare_c061_andor] A1 $reset_net
wire [find_cell spare_c061_andor] A2 $irq_term
wire [find_cell spare_c061_andor] B $irq_next_net
wire [find_cell spare_c061_andor] Y $irq_next
wire $irq_register D $irq_next

# Read back: read data bit 8 next = old next | (setup & rst & IRQ_ENABLE hit & enable)
set read_term [new_net eco3_read_loaded_term]
set read_next [new_net eco3_prdata_next_8]
wire [find_cell spare_c025_nor2] A $address_miss_net
wire [find_cell spare_c025_nor2] B $enable_qn
wire [find_cell spare_c025_nor2] Y $read_term
wire [find_cell spare_c025_andor] A1 $setup_net
wire [find_cell spare_c025_andor] A2 $read_term
wire [find_cell spare_c025_andor] B $read_next_net
wire [find_cell spare_c025_andor] Y $read_next
wire $read_register D $read_next

# CLOCK LEAF
# The spare flop joins the nearest ungated pclk leaf net that drives fewer than 20
# sinks, the tree's own cluster size. Its scan pins stay on the tie net.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ungated_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return [ungated_source [pin_net $inst A]]
      }
      return ""
    }
  }
  return ""
}

set flop_point [center $flop]
set leaf ""
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || $inst == $flop || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net == "NULL" || [info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  if {[ungated_source $net] != "pclk"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      continue
    }
    set driver_point [center [$iterm getInst]]
  }
  set distance [expr {abs([lindex $driver_point 0] - [lindex $flop_point 0]) + abs([lindex $driver_point 1] - [lindex $flop_point 1])}]
  if {$sinks < 20 && ($leaf == "" || $distance < $leaf_distance)} {
    set leaf $net
    set leaf_distance $distance
    set leaf_sinks $sinks
  }
}
if {$leaf == ""} {
  utl::error FLW 406 "no pclk leaf with room for the spare flop"
}
wire $flop CLK $leaf
utl::info FLW 407 "[$flop getName] clocked by [$leaf getName], $leaf_sinks sinks before, driver [format %.1f [expr {double($leaf_distance) / $dbu}]] um away"

foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_c*_tie_lo [[$iterm getNet] getName]]} {
      utl::info FLW 408 "[$inst getName]/[[$iterm getMTerm] getName] stays tied low"
    }
  }
}

foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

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
utl::info FLW 409 "routed: $result"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP* ECO1_FILLER* ECO2_FILLER*} $build_dir/final.v
