source flow/back/load.tcl
source flow/back/parasitics.tcl

# SETTINGS
# Release 1.x repairs only a routed layout that misses, to 2 ps of hold, and starts
# from the route stage. A later release may repair hold in every case, to a margin
# of its own in each mode, with cells and repair arguments of its choice.
set eco_input route
if {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne ""} {
  set eco_input $::env(ECO_INPUT)
}
set eco_hold_repair missed
set eco_hold_margin 2
set eco_shift_hold_margin ""
set eco_hold_cells {}
set eco_hold_args {}
set eco_slew_repair 0
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
  source $::env(STAGE_SETTINGS)
}

load_stage $eco_input
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M6-M7
source flow/rules/clock_layers.tcl
source tools/hooks/net_layers.tcl
keep_nets_on_layers [clock_trunk_nets {clk pclk}] M6-M7

# TIMING ON THE ROUTED LAYOUT
# Setup is repaired at the slow corner and hold at the fast one, on the routed
# layout's SPEF as sign-off extracts it.
set spef $build_dir/$eco_input.spef
read_routed_parasitics $spef {slow fast} $sdc_file
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 130 [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$eco_shift_hold_margin ne ""} {
  use_constraints $shift_sdc_file
  utl::info FLW 131 [format "routed shift: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  use_constraints $sdc_file
}

# REPAIR ROUND
# Cells change in an incremental global route, and the detailed router then mends
# the touched nets and any marker left.
if {$eco_hold_repair eq "always" || $setup_before < 0 || $hold_before < 0} {
  global_route -start_incremental
  if {$setup_before < 0} {
    # The repair stops at the worst path when no move gains there. A port path that sizing
    # can't mend (the fetch staleness test of run 5) thus left 60 other ends failing, so the
    # first pass sets the input ports aside and the second takes them back.
    set_false_path -setup -from [all_inputs]
    repair_timing -setup -setup_margin 2 -skip_buffer_removal
    unset_path_exceptions -setup -from [all_inputs]
    repair_timing -setup -setup_margin 2 -skip_buffer_removal
  }
  if {[llength $eco_hold_cells] > 0} {
    unset_dont_use $eco_hold_cells
  }
  # A delay cell put in front of far loads can miss the slew limit at the slow corner,
  # and mending its slew takes back some of the hold it gave, so hold is repaired
  # once more behind the slew repair.
  set hold_passes [expr {$eco_slew_repair ? 2 : 1}]
  for {set pass 1} {$pass <= $hold_passes} {incr pass} {
    if {$pass > 1} {
      repair_design
    }
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_args
    # Both modes load the ports alike, so the shift pass only swaps the constraints.
    if {$eco_shift_hold_margin ne ""} {
      use_constraints $shift_sdc_file
      repair_timing -hold -hold_margin $eco_shift_hold_margin {*}$eco_hold_args
      use_constraints $sdc_file
    }
  }
  if {[llength $eco_hold_cells] > 0} {
    set_dont_use $eco_hold_cells
  }
  if {$eco_hold_repair eq "always"} {
    utl::info FLW 132 [format "repaired, new wires estimated: setup %.1f ps, hold %.1f ps" \
      [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  detailed_placement
  check_placement
  global_route -end_incremental
}
# No wire on M1, as in the route stage.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64
global_connect
save_stage eco
write_def $build_dir/eco.def
