source flow/back/load.tcl
foreach library [corner_liberty SS] {
  read_liberty $library
}
read_verilog tests/cases/model_case.v
link_design model_case
read_sdc $::env(MODEL_CASE_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name model_case $::env(MODEL_CASE_LIB)
