# Reserved-track rule of the layout. Reads the minimum width and direction of M6 and M7
# from the kit's technology LEF, and their tracks from the layout's track grid.

# Every fifth M6 and M7 track, counted from the die origin, is kept for the SoC's own routing.
# Each gets an obstruction of the layer's minimum width, exactly on the track. The router's
# width-dependent spacing to that wire then keeps the other four tracks legal.
set reserved_step 5
set block [ord::get_db_block]
set die [$block getDieArea]

foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set low [$die yMin]
    } else {
        set tracks [$grid getGridX]
        set low [$die xMin]
    }
    set index 0
    set count 0
    foreach track [lsort -integer $tracks] {
        if {$track < $low} continue
        if {$index % $reserved_step == 0} {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
            }
            incr count
        }
        incr index
    }
    puts "reserved tracks: $count on $layer_name, [expr {2 * $half_width}] dbu wide, every $reserved_step of [llength $tracks]"
}
