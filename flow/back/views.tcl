# One session for each mode and corner, so that a view never mixes the
# delays of two corners.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_commit $::env(VIEW_SOURCE)
set build_dir $::env(BUILD_DIR)
set views $build_dir/views
file mkdir $views

# CONSTRAINTS WITHOUT PORT DRIVERS
# The models leave the ports' drivers to the SoC, so the session reads a copy
# of the constraints without set_driving_cell.
set plain_sdc_dir $views/sdc_${mode}_$corner
file mkdir $plain_sdc_dir
set drivers {}
set sdc_folder [file dirname $::env(SDC_FILE)]
foreach file [glob $sdc_folder/*.sdc] {
  set stream [open $file]
  set kept {}
  foreach line [split [read $stream] \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
      lappend drivers $line
    } else {
      lappend kept $line
    }
  }
  close $stream
  set stream [open $plain_sdc_dir/[file tail $file] w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}
if {$drivers == {}} {
  error "views: no set_driving_cell in $sdc_folder/*.sdc"
}

# ROUTED BLOCK
# The timer of sign-off writes the models from the final netlist and the
# corner's parasitics. The layout tool's own models differed from flat timing
# by up to 372 ps at the APB inputs (model check, func at the slow corner).
source flow/back/load.tcl
foreach library [corner_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $library
}
read_verilog $build_dir/final.v
link_design dmu
set ::clock_tree_built 1
read_sdc $plain_sdc_dir/dmu_$mode.sdc
read_spef $build_dir/final_$corner.spef
set_propagated_clock [all_clocks]

# CONSTRAINTS
# The slow corner writes each mode's file, with the port drivers put back.
if {$corner == "slow"} {
  set constraints $views/dmu_$mode.sdc
  write_sdc $constraints
  set stream [open $constraints]
  set text [read $stream]
  close $stream
  regsub {^(#[^\n]*\n)+} $text {} text
  set stream [open $constraints w]
  puts $stream "# Constraints of dmu, mode $mode, written by flow/back/views.tcl from commit $source_commit"
  puts -nonewline $stream $text
  puts $stream "\n# Port drivers of the block's own runs, left out of the timing models"
  puts $stream [join $drivers \n]
  close $stream
}

# TIMING MODEL
# A release may list in dmu_models.sdc, beside its mode constraints, the paths that a
# Liberty arc cannot carry. The session reads it after the hand-off constraints are
# written, so that those keep every bound, and the models leave the listed paths out.
if {[file exists $plain_sdc_dir/dmu_models.sdc]} {
  read_sdc $plain_sdc_dir/dmu_models.sdc
}
set library $::env(VIEW_LIB)
write_timing_model -library_name dmu_${mode}_$corner $library
set stream [open $library]
set text [read $stream]
close $stream
regsub {^/\*[^\n]*\*/\n} $text {} text
set stream [open $library w]
puts $stream "/* Timing model of dmu, mode $mode, $corner corner, written by flow/back/views.tcl from commit $source_commit */"
puts -nonewline $stream $text
close $stream

file delete -force $plain_sdc_dir
