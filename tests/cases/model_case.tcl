source flow/back/load.tcl
foreach library [corner_liberty SS] {
  read_liberty $library
}
read_verilog tests/cases/model_case.v
link_design model_case

# The model leaves the port drivers out, as the views do
set stream [open $::env(MODEL_CASE_SDC)]
set kept [lsearch -all -inline -not -glob [split [read $stream] \n] "set_driving_cell *"]
close $stream
set plain_sdc [file rootname $::env(MODEL_CASE_LIB)]_plain.sdc
set stream [open $plain_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $plain_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name model_case $::env(MODEL_CASE_LIB)
