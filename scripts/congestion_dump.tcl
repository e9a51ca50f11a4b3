set build_dir $::env(BUILD_DIR)
set dump_file $::env(DUMP_FILE)
set layers {M6 M7}
read_db $build_dir/grt.odb
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "grt.odb holds no global routing grid"
}
set stream [open $dump_file w]

# OUTLINE AND MACROS
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# TRACKS
foreach name $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  set tracks [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    puts $stream "tracks $name horizontal [$tracks getGridY]"
  } else {
    puts $stream "tracks $name vertical [$tracks getGridX]"
  }
}

# GCELLS
# One line per layer and GCell row, with capacity and usage of each GCell.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $stream "grid_x $grid_x"
puts $stream "grid_y $grid_y"
foreach name $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set row {}
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
      lappend row [expr {int([$grid getCapacity $layer $x $y])}] \
        [expr {int([$grid getUsage $layer $x $y])}]
    }
    puts $stream "gcells $name $y $row"
  }
}
close $stream
puts "wrote $dump_file"
