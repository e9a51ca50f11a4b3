# One session for each mode and corner, so that a view never mixes the
# delays of two corners.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
source flow/back/load.tcl
load_stage final [list $corner] constraints/dmu_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
set views $build_dir/views
file mkdir $views
write_sdc $views/dmu_$mode.sdc

# The ports' driving cells are the block's surroundings, not its own arcs, so
# they are dropped before the model is written.
set_drive 0 [all_inputs]
write_timing_model -library_name dmu_${mode}_$corner $views/dmu_${mode}_$corner.lib

# LEF ABSTRACT
# Shapes are written as they are, so that the reserved M6 and M7 tracks stay open to the SoC.
# Bloating would merge them over those tracks. The reserved-track obstructions are the SoC's
# own wires and leave the abstract too.
if {$mode == "func" && $corner == "slow"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $views/dmu.lef
}
