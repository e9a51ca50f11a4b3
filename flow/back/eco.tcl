source flow/back/load.tcl
source flow/back/parasitics.tcl
load_stage route
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M6-M7
source flow/rules/clock_layers.tcl
source tools/hooks/net_layers.tcl
keep_nets_on_layers [clock_trunk_nets {clk pclk}] M6-M7

# TIMING ON THE ROUTED LAYOUT
# Setup is repaired at the slow corner and hold at the fast one, on the routed
# layout's SPEF as sign-off extracts it.
read_routed_parasitics $build_dir/route.spef {slow fast} $sdc_file
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 130 [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR ROUND
# Only when the routed layout misses: cells change in an incremental global
# route, and the detailed router then mends the touched nets and any marker left.
if {$setup_before < 0 || $hold_before < 0} {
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
  repair_timing -hold -hold_margin 2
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
