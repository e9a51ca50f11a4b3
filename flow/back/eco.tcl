source flow/back/load.tcl
load_stage route
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules

set_routing_layers -signal M2-M7 -clock M6-M7
source flow/back/clock_nets.tcl
source tools/hooks/net_layers.tcl
keep_nets_on_layers [clock_trunk_nets {clk pclk}] M6-M7

# TIMING ON THE ROUTED LAYOUT
extract_parasitics -ext_model_file $rules -for_timing
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 130 [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR ROUND
# Only when the routed layout misses: cells change in an incremental global
# route, and the detailed router then mends the touched nets and any marker left.
if {$setup_before < 0 || $hold_before < 0} {
  global_route -start_incremental
  if {$setup_before < 0} {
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

extract_parasitics -ext_model_file $rules -for_timing
utl::info FLW 131 [format "after the ECO: setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
global_connect
save_stage eco
