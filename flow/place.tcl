set design_input $::env(PLACE_INPUT)
source [file join [file dirname [info script]] common.tcl]
set hook [file join [file dirname [info script]] .. tools hooks place.tcl]
if {[file exists $hook]} { source $hook }

# TAPS
# Taps every 50 um in a row, offset by half in the next, keep every cell within 25 um of one.
# The halo keeps rows and their rails off the SRAM edges. Rows beside an SRAM face only its
# pin edge, and the 1 um there leaves room for the wires into its pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 0.54

# POWER GRID AND RULES
# The grid is built before the reserved-track obstructions: it keeps clear of them by its phase.
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] rules reserved_tracks.tcl]
source [file join [file dirname [info script]] rules padding.tcl]
write_db $build_dir/place_grid.odb

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -virtual_cts -density 0.70
if {[info exists ::env(POST_GLOBAL_PLACE_TCL)] && $::env(POST_GLOBAL_PLACE_TCL) ne ""} {
    source $::env(POST_GLOBAL_PLACE_TCL)
}
write_db $build_dir/place_global.odb

# REPAIR
# Setup is repaired on the placement too, so that the tree starts from paths that are
# already short where sizing and buffering can make them so. Every switching port gets
# a buffer first. Both direction flags are given, since without them the ports whose
# delay and driver the constraints give are left bare.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx6f_ASAP7_75t_L

# A later release may hold the port buffers from here on, since setup repair can
# merge a port's buffer into the gate behind it, and sign-off asks for a buffer at
# every port.
set place_hold_port_buffers 0
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
  source $::env(STAGE_SETTINGS)
}
if {$place_hold_port_buffers} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
repair_design
repair_timing -setup
write_db $build_dir/place_repair.odb

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place_hold.rpt
report_wns > $build_dir/place_summary.rpt
report_tns >> $build_dir/place_summary.rpt
report_design_area >> $build_dir/place_summary.rpt
check_routability -report_file $build_dir/place_congestion.rpt >> $build_dir/place_summary.rpt
