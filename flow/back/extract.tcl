set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(EXTRACT_DEF)

# LAYOUT
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef] {
  read_lef $platform/lef/$lef
}
read_def $design

# EXTRACTION
# Per-cut resistances of the via layers as in sign-off's drop analysis, which
# sign-off's extraction takes too. The technology LEF gives none.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach spef $::env(EXTRACT_SPEF) {
  write_spef $spef.new
  file rename -force $spef.new $spef
}
