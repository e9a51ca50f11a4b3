source flow/back/load.tcl
load_stage start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $build_dir/logic_cells.tcl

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
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers by their RTL name, the part before the '$' of synthesis
set register_index [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend register_index [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc find_register {base} {
  global register_index
  set found {}
  if {[dict exists $register_index $base]} {
    set found [dict get $register_index $base]
  }
  if {[llength $found] != 1} {
    utl::error FLW 201 "$base: [llength $found] registers of that name"
  }
  return [lindex $found 0]
}

proc pin_net {inst term} {
  set net [[$inst findITerm $term] getNet]
  if {$net == "NULL"} {
    utl::error FLW 202 "[$inst getName]/$term is not connected"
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

# An input port reaches the logic through its port buffer.
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# PATCH PORTS ON RELEASE NETS
set bound [dict create]
dict set bound cdc_rst_n_local_qn [pin_net [find_register u_cdc.rst_n_local] QN]
dict set bound ev_row_late_qn [pin_net [find_register u_pix_in.ev_row_late] QN]
dict set bound ev_weights_late_qn [pin_net [find_register u_pix_in.ev_weights_late] QN]
dict set bound apb_rst_n_local_qn [pin_net [find_register u_apb.rst_n_local] QN]
dict set bound apb_pready_qn [pin_net [find_register u_apb.apb_pready] QN]
dict set bound apb_psel [port_net apb_psel]
dict set bound apb_penable [port_net apb_penable]
for {set i 0} {$i < 12} {incr i} {
  dict set bound "apb_paddr\[$i\]" [port_net "apb_paddr\[$i\]"]
}

# Read data bits 15:8 take the patch's next state, and their old logic feeds the patch.
set touched_registers {}
for {set i 0} {$i < 8} {incr i} {
  set register [find_register "u_apb.apb_prdata\[[expr {$i + 8}]\]"]
  set d_pin [$register findITerm D]
  dict set bound "prdata_next_old\[$i\]" [$d_pin getNet]
  $d_pin disconnect
  set net [odb::dbNet_create $block "eco1_prdata_next_$i"]
  $d_pin connect $net
  dict set bound "prdata_next\[$i\]" $net
  lappend touched_registers $register
}

foreach port $eco_ports {
  lassign $port name direction
  if {![dict exists $bound $name] && $name ni {clk pclk}} {
    utl::error FLW 203 "patch port $name is not bound"
  }
}

# CELLS
# Flops become scan flops as in the scan swap, but for the synchronizers' first stages.
proc scan_master_for {name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    return [format "SDFHx%s_ASAP7_75t_%s" [expr {min($drive, 4)}] $vt]
  }
  return ""
}

set new_insts {}
set new_flops {}
set scan_flops {}
set clock_of [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set scan 0
  if {[string match DFF* $master_name] && ![string match *sync*stage1* $name]} {
    set master_name [scan_master_for $master_name]
    set scan 1
  }
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 204 "$master_name is not in the libraries read"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach {term net_name} $connections {
    if {$net_name in {clk pclk}} {
      dict set clock_of $inst $net_name
      continue
    }
    if {[dict exists $bound $net_name]} {
      set net [dict get $bound $net_name]
    } else {
      set net [$block findNet $net_name]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $term] connect $net
  }
  lappend new_insts $inst
  if {[string match *DFF* $master_name] || $scan} {
    lappend new_flops $inst
  }
  if {$scan} {
    lappend scan_flops $inst
  }
}
utl::info FLW 205 "ECO 1: [llength $new_insts] cells, [llength $new_flops] flops, [llength $scan_flops] of them scan flops"

# FIRST PLACES
# Each flop starts at its release counterpart, and the gates at the mean of what they connect to.
proc counterpart {name} {
  set map {
    {^u_cdc\.late_count\\\[(\d)\\\]} u_cdc.drop_count
    {^u_cdc\.late_gray\\\[(\d)\\\]} u_cdc.drop_gray
    {^u_apb\.g_late_sync\\\[(\d)\\\]\.u_sync\.(stage\d)} u_apb.g_drop_sync
  }
  foreach {pattern base} $map {
    if {[regexp $pattern $name -> index stage]} {
      if {$stage != ""} {
        return [find_register "$base\[$index\].u_sync.$stage"]
      }
      return [find_register "$base\[$index\]"]
    }
  }
  utl::error FLW 206 "$name has no counterpart in release 1.0"
}

set location [dict create]
foreach inst $new_flops {
  dict set location $inst [center [counterpart [$inst getName]]]
}
set gates {}
foreach inst $new_insts {
  if {$inst ni $new_flops} {
    lappend gates $inst
    dict set location $inst [center [lindex $touched_registers 0]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $gates {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm getSigType] != "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer == $inst} {
          continue
        }
        if {[dict exists $location $peer]} {
          lassign [dict get $location $peer] x y
        } else {
          lassign [center $peer] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set location $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                     [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
dict for {inst point} $location {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ROOM FOR THE NEW CELLS
# Fillers and decaps within a few sites and a row of each first place give way. Every
# other cell is locked, so the legalizer puts the new cells into free sites only.
set window_x [expr {round(2.5 * $dbu)}]
set window_y [expr {round(0.1 * $dbu)}]
set windows {}
dict for {inst point} $location {
  lassign $point x y
  set half_height [expr {[[$inst getMaster] getHeight] / 2 + $window_y}]
  lappend windows [list [expr {$x - $window_x}] [expr {$y - $half_height}] [expr {$x + $window_x}] [expr {$y + $half_height}]]
}
set reach [list [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 0}]] [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 1}]] \
                [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 2}]] [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 3}]]]
set removed_fillers {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign $reach left bottom right top
  if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
    continue
  }
  foreach window $windows {
    lassign $window left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend removed_fillers $inst
      break
    }
  }
}
foreach inst $removed_fillers {
  odb::dbInst_destroy $inst
}
utl::info FLW 207 "[llength $removed_fillers] fillers and decaps removed for the new cells"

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

# CLOCK LEAVES
# A new flop hangs on the nearest ungated leaf net of its clock that drives fewer than
# 20 sinks, the tree's own cluster size. The late count's Gray bits share one leaf, so
# that they launch together.
proc ungated_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return [ungated_source [pin_net $inst A]]
      }
      return ""
    }
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || $inst in $new_insts || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net == "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set source [ungated_source $net]
  if {$source == ""} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_point [center [$iterm getInst]]
    }
  }
  dict set leaves $net [list $source $sinks $driver_point]
}

proc take_leaf {clock point need} {
  global leaves
  set best ""
  set best_distance 0
  dict for {net info} $leaves {
    lassign $info source sinks driver_point
    if {$source != $clock || $sinks + $need > 20} {
      continue
    }
    set d [distance $point $driver_point]
    if {$best == "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best == ""} {
    utl::error FLW 208 "no leaf of $clock with room for $need sinks"
  }
  lassign [dict get $leaves $best] source sinks driver_point
  dict set leaves $best [list $source [expr {$sinks + $need}] $driver_point]
  return $best
}

proc group_center {insts} {
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  set ys [lmap inst $insts {lindex [center $inst] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set gray_flops [lsearch -all -inline -glob [lmap inst $new_flops {$inst getName}] {u_cdc.late_gray*}]
set gray_insts [lmap name $gray_flops {$block findInst $name}]
set gray_leaf [take_leaf clk [group_center $gray_insts] [llength $gray_insts]]
set leaf_report {}
foreach inst $new_flops {
  set clock [dict get $clock_of $inst]
  if {$inst in $gray_insts} {
    set net $gray_leaf
  } else {
    set net [take_leaf $clock [center $inst] 1]
  }
  [$inst findITerm CLK] connect $net
  lappend leaf_report "[$inst getName] [$net getName]"
}
foreach line $leaf_report {
  utl::info FLW 209 "clock $line"
}

# SCAN ENABLE
# Each new scan flop shares the enable net of its nearest release scan flop.
set release_scan {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_insts} {
    lappend release_scan [list $inst [center $inst]]
  }
}
foreach inst $scan_flops {
  set point [center $inst]
  set best ""
  foreach entry $release_scan {
    lassign $entry other other_point
    set d [distance $point $other_point]
    if {$best == "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  [$inst findITerm SE] connect [pin_net $best SE]
}

# SCAN CHAINS
# The new scan flops of each clock join the chain of the nearest release flop of that
# clock, right behind it, in order of distance. Every stage inverts, as in the release.
# A flop whose output reaches the next stage through a hold buffer is no anchor.
proc scan_load {inst} {
  foreach iterm [[pin_net $inst QN] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI" || [string match scan_tail_gate* [$load getName]]} {
      return $iterm
    }
  }
  return ""
}

set chain_file $::env(RELEASE_DIR)/scan_chains.txt
set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  lappend chains $line
}
close $stream

foreach clock {clk pclk} {
  set group [lmap inst $scan_flops {expr {[dict get $clock_of $inst] == $clock ? $inst : [continue]}}]
  if {[llength $group] == 0} {
    continue
  }
  set point [group_center $group]
  set best_chain -1
  foreach line $chains {
    lassign $line word index domain count
    if {$domain != $clock} {
      continue
    }
    set members [lrange $line 4 end]
    for {set m 0} {$m < [llength $members]} {incr m} {
      set inst [$block findInst [lindex $members $m]]
      set d [distance $point [center $inst]]
      if {($best_chain < 0 || $d < $best_distance) && [scan_load $inst] != ""} {
        set best_chain $index
        set best_member $m
        set best_distance $d
      }
    }
  }
  set line [lindex $chains $best_chain]
  set members [lrange $line 4 end]
  set anchor [$block findInst [lindex $members $best_member]]

  # order by nearest neighbour from the anchor
  set ordered {}
  set here [center $anchor]
  set left $group
  while {[llength $left] > 0} {
    set next [lindex $left 0]
    foreach inst $left {
      if {[distance $here [center $inst]] < [distance $here [center $next]]} {
        set next $inst
      }
    }
    lappend ordered $next
    set here [center $next]
    set left [lsearch -all -inline -not -exact $left $next]
  }

  # the anchor's scan load moves to the last new flop
  set link [pin_net $anchor QN]
  set follower [scan_load $anchor]
  $follower disconnect
  foreach inst $ordered {
    [$inst findITerm SI] connect $link
    set link [pin_net $inst QN]
  }
  $follower connect $link

  set names [lmap inst $ordered {$inst getName}]
  set members [linsert $members [expr {$best_member + 1}] {*}$names]
  lset chains $best_chain "chain $best_chain $clock [llength $members] $members"
  utl::info FLW 211 "chain $best_chain ($clock): [llength $names] flops after [$anchor getName], now [llength $members]"
}
set stream [open $build_dir/scan_chains.txt w]
puts $stream [join $chains \n]
close $stream

# REPAIR OF THE NEW LOGIC
# Release cells and every release net that the ECO leaves alone are untouchable, so
# the repairs size and buffer only the new cells and the nets that reach them.
set touched_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] == "SIGNAL"} {
      dict set touched_nets $net 1
    }
  }
}
set release_touched 0
dict for {net one} $touched_nets {
  if {![string match eco1_* [$net getName]]} {
    incr release_touched
  }
}
utl::info FLW 214 "ECO 1 touches [dict size $touched_nets] nets, $release_touched of them release nets"
set held_insts {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets $net] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -setup_margin 20
use_constraints $shift_sdc_file
repair_timing -hold -hold_margin 5
use_constraints $sdc_file
report_worst_slack -max
report_worst_slack -min
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells that the repairs added are new cells too.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![$inst isDoNotTouch] && $inst ni $held_insts && $inst ni $new_insts} {
    lappend new_insts $inst
  }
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
utl::info FLW 213 "ECO 1: [llength $new_insts] cells after the repairs"

global_connect
save_stage eco1_placed

# ROUTE THE CHANGED NETS
# Release cells are locked, so only the new cells may still move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set result [eco_route_changed [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $build_dir/final_drc.rpt]]
utl::info FLW 212 "routed: $result"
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
filler_placement -prefix ECO1_FILLER_ $fillers
global_connect
check_placement

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP* ECO1_FILLER*} $build_dir/final.v
