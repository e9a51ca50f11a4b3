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
