source flow/back/load.tcl
load_stage cts
set_propagated_clock [all_clocks]

# SETTINGS
# Release 1.x pads hold on the global routes under the placement's timing setting
# (aim). A later release may end that setting for the hold passes (ended), or leave
# hold to the routed ECO (none).
set route_hold_repair aim
set route_hold_margin 3
set route_shift_hold_margin 1
set route_hold_cells {}
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
  source $::env(STAGE_SETTINGS)
}

# LAYERS
# Signals stay on M2 to M7, with M1 for pin access only. Clock nets that
# reach no register or macro clock pin keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/rules/clock_layers.tcl
source tools/hooks/net_layers.tcl
set trunk_nets [clock_trunk_nets {clk pclk}]
keep_nets_on_layers $trunk_nets M6-M7
utl::info FLW 120 "[llength $trunk_nets] clock nets above the leaf buffers kept on M6 and M7"
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
# Setup repair removes no buffer, so the port buffers that sign-off asks for stay.
repair_timing -setup -setup_margin 5 -skip_buffer_removal
# Hold is guarded as in the tree stage, with less setup kept in hand on the global routes.
# Ended, the setting comes back for the setup passes, which aim at sign-off through it.
if {$route_hold_repair ne "none"} {
  if {$route_hold_repair eq "ended"} {
    source tools/hooks/routed_timing.tcl
    if {[llength $route_hold_cells] > 0} {
      unset_dont_use $route_hold_cells
    }
  }
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin 20
  use_constraints $shift_sdc_file
  repair_timing -hold -hold_margin $route_shift_hold_margin
  use_constraints $sdc_file
  if {$route_hold_repair eq "ended"} {
    if {[llength $route_hold_cells] > 0} {
      set_dont_use $route_hold_cells
    }
    source tools/hooks/place.tcl
  }
}
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_scan_enable 5
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_connect
save_stage grt

# ANTENNAS
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin 10
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# DETAILED ROUTE
# The router draws no wire on M1. One across a cell's pin widens the M1 over the cell's
# own V0, which the deck forbids (V0.M1.AUX.3).
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/route_drc.rpt -droute_end_iter 64
save_stage route
write_def $build_dir/route.def
write_verilog -remove_cells {TAPCELL*} $build_dir/route.v
