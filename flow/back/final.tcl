source flow/back/load.tcl
load_stage eco
set_propagated_clock [all_clocks]

# FILL
# Fillers and decaps go into the gaps that padding left. They carry only the
# M1 rails, so the routing stays clean. Each threshold voltage has its own
# implant, so every flavour's fillers are offered.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# DATABASE, LAYOUT AND NETLIST
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# PARASITICS
# The platform has one set of extraction rules, so every corner gets the same
# extracted file under their own names.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build_dir/final_$corner.spef
}
read_spef $build_dir/final_slow.spef
report_checks -path_delay max -format full_clock_expanded -corner slow > $build_dir/final_setup.rpt
report_checks -path_delay min -format full_clock_expanded -corner fast > $build_dir/final_hold.rpt
utl::info FLW 140 [format "final: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
