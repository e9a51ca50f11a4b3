source flow/back/load.tcl
load_stage placed

# SETTINGS
# Release 1.x times the tree and route stages as placement does, pads hold behind the
# tree and keeps the chains of placement. A later release may change all three in its
# settings file. The timing setting is stored in the database, so the route stage
# keeps it.
set tree_timing ""
set tree_hold_repair 1
set tree_scan_order ""
set tree_clock_slew 42
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
  source $::env(STAGE_SETTINGS)
}
if {$tree_timing ne ""} {
  source $tree_timing
}

# CLOCK LAYERS
# Nets above the leaf buffers route on M6 and M7. Estimates use the same layers.
set_routing_layers -signal M1-M7 -clock M6-M7
set_wire_rc -clock -layers {M6 M7}

# TREE
# The tree is built to a tighter clock-path slew than the constraints ask, since the
# routed trunk nets come out slower than the tree's estimate at the slow corner.
set_max_transition $tree_clock_slew -clock_path [all_clocks]
set_cts_config -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
clock_tree_synthesis -max_skew 35 -apply_ndr none
set_propagated_clock [all_clocks]
report_cts

# SCAN ORDER
if {$tree_scan_order ne ""} {
  source $tree_scan_order
}

# REPAIR BEHIND THE TREE
# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Setup repair removes no buffer, so the port buffers that sign-off asks for stay.
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# Hold buffers keep off paths with less setup slack than the wires still to come take.
# The shift pass sees a 10 ns period, so it would pad functional paths freely: it only
# mends real misses, and setup is repaired once more behind both passes.
if {$tree_hold_repair} {
  repair_timing -hold -hold_margin 5 -setup_margin 30
  use_constraints $shift_sdc_file
  repair_timing -hold -hold_margin 1
  use_constraints $sdc_file
}
repair_timing -setup -setup_margin 15 -skip_buffer_removal
repair_scan_enable 0
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
save_stage cts
