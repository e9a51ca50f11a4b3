set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PHASE
# M6 and M7 carry only the landings of the M5 to M8 via stacks, at minimum width on a track.
# M5 straps centre on an M7 track and M8 straps on an M6 track that is second after a reserved
# one, and both repeat in whole periods of five tracks, so no landing comes near a reserved track.
proc strap_offset {track_layer low width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $track_layer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [lsort -integer [$grid getGridY]]
        set origin [[$block getDieArea] yMin]
    } else {
        set tracks [lsort -integer [$grid getGridX]]
        set origin [[$block getDieArea] xMin]
    }
    set first [lindex [lmap track $tracks { expr {$track >= $origin ? $track : [continue]} }] 0]
    set period [expr {$::reserved_step * [$layer getPitch]}]
    set centre [expr {$first + 2 * [$layer getPitch]}]
    set offset [expr {(($centre - round($low * $dbu)) % $period + $period) % $period}]
    while {$offset < round($width * $dbu / 2)} { incr offset $period }
    expr {double($offset) / $dbu}
}
set reserved_step 5
set track_period [expr {$reserved_step * [[[ord::get_db_tech] findLayer M7] getPitch] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

# CORE GRID
# M8 carries supply only, so its straps alternate VDD and VSS on every period and each M5
# strap gets a via stack every 0.64 um. Strap pairs are counted so that none is cut short at
# the core edge, which would move its vias toward a reserved track.
proc strap_count {low high offset width pitch} {
    expr {int(($high - $low - $offset - $::track_period - $width / 2) / $pitch) + 1}
}
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set m5_width 0.120
set m5_pitch [expr {8 * $track_period}]
set m5_offset [strap_offset M7 $core_lx $m5_width]
set m8_width 0.200
set m8_pitch [expr {2 * $track_period}]
set m8_offset [strap_offset M6 $core_ly $m8_width]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$track_period - $m5_width}] \
    -pitch $m5_pitch -offset $m5_offset \
    -number_of_straps [strap_count $core_lx $core_ux $m5_offset $m5_width $m5_pitch]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$track_period - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset \
    -number_of_straps [strap_count $core_ly $core_uy $m8_offset $m8_width $m8_pitch]
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.240 -pitch 20.480 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -ongrid {M6 M7} -fixed_vias {VIA56 VIA67} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# Each SRAM gets M5 straps across its M4 supply pins, and only as many as lie wholly over the
# pins. Straps and their via stacks stay 2 um away from the pin edge, where the channel's wires
# climb over the SRAM to reach its pins.
proc pin_edge_west {inst} {
    set master [$inst getMaster]
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
        set west [expr {[$box xMin] < [$master getWidth] / 2}]
        if {[$inst getOrient] in {MY R180}} { set west [expr {!$west}] }
        return $west
    }
    error "pdn: [$inst getName] has no signal pin"
}
set sram_pitch [expr {4 * $track_period}]
set pin_room 2.0

# The south SRAMs' top edge (86.16 um) lies 0.036 um inside a VSS strap of M8, so their VSS
# straps must run on past the edge to take a stack. A strap can do so only on a column that
# no core strap uses, so SRAM straps sit two periods off the core's pairs on every SRAM.
set sram_step [expr {round($sram_pitch * $dbu)}]
set sram_phase [expr {round(($core_lx + $m5_offset + 2 * $track_period) * $dbu) % $sram_step}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set sram_lx [expr {double([$box xMin]) / $dbu}]
    set sram_ux [expr {double([$box xMax]) / $dbu}]
    if {[pin_edge_west $inst]} {
        set sram_lx [expr {$sram_lx + $pin_room}]
    } else {
        set sram_ux [expr {$sram_ux - $pin_room}]
    }
    set low [expr {round($sram_lx * $dbu)}]
    set first [expr {$low + round($m5_width * $dbu / 2)}]
    set first [expr {$first + ($sram_phase - $first) % $sram_step}]
    set count [strap_count $sram_lx $sram_ux [expr {double($first - $low) / $dbu}] $m5_width $sram_pitch]
    set offset [expr {double($first - [$box xMin]) / $dbu}]
    regsub -all {[][\\.*+?(){}^$|]} $name {\\&} pattern
    define_pdn_grid -name $name -macro -instances [list ^$pattern\$] -halo {0 0 0 0} -voltage_domains CORE
    add_pdn_stripe -grid $name -layer M5 -width $m5_width -spacing [expr {$track_period - $m5_width}] \
        -pitch $sram_pitch -offset $offset -number_of_straps $count
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M8} -ongrid {M6 M7} -fixed_vias {VIA56 VIA67} -max_rows 1 -max_columns 1
}

# The grid writes its report of failed vias only when it has one, so an old one is removed first.
set stack_report $build_dir/pdn_failed_vias.rpt
file delete $stack_report
pdngen -failed_via_report $stack_report

# LANDINGS
# The grid pads each M6 landing to a 0.054 um square for the minimum area. A shape that wide
# needs 0.072 um to a wire, which closes the tracks on both sides of the landing and, where
# a landing is off phase, the reserved track. Each pad becomes a bar of minimum width along
# the track instead.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_half [expr {[$m6 getWidth] / 2}]
set m6_bar [expr {round(ceil(double([$m6 getArea]) / [$m6 getWidth] / 2))}]
set reshaped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m6 || [$sbox getWireShapeType] ne "DRCFILL"} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $m6 [expr {$x - $m6_bar}] [expr {$y - $m6_half}] \
                [expr {$x + $m6_bar}] [expr {$y + $m6_half}] DRCFILL
            incr reshaped
        }
    }
}

# STACKS NEAR RESERVED TRACKS
# A strap cut short at an SRAM edge overlaps the strap it crosses only in part, and the via
# stack there lands on the track next to a reserved one. Every M6 or M7 shape is measured
# as the rule check does, and a stack that comes too near is removed whole. The strap keeps
# its other stacks.
array unset reserved_first
foreach layer [list $m6 [[ord::get_db_tech] findLayer M7]] {
    set grid [$block findTrackGrid $layer]
    set die [$block getDieArea]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set origin [$die yMin]
    } else {
        set tracks [$grid getGridX]
        set origin [$die xMin]
    }
    set first [tcl::mathfunc::min {*}$tracks]
    set reserved_first([$layer getName]) [expr {$origin + (($first - $origin) % [$layer getPitch])}]
}
proc near_reserved {layer low high width} {
    set first $::reserved_first([$layer getName])
    set step [expr {$::reserved_step * [$layer getPitch]}]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing $width]}]
    set k [expr {max(0, int(floor(double($low - $keep - $first) / $step)))}]
    for {} {$first + $k * $step < $high + $keep} {incr k} {
        set centre [expr {$first + $k * $step}]
        if {$high > $centre - $keep && $low < $centre + $keep} { return 1 }
    }
    return 0
}
proc landing_boxes {sbox} {
    set boxes {}
    if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} continue
            lappend boxes [list $layer [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
        }
    } elseif {[[$sbox getTechLayer] getName] in {M6 M7}} {
        lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
    return $boxes
}
set stack_reach [expr {round(0.1 * $dbu)}]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        set faults {}
        set landings {}
        foreach sbox [$swire getWires] {
            set boxes [landing_boxes $sbox]
            if {$boxes eq {}} continue
            lappend landings [list $sbox $boxes]
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                set width [expr {min($x1 - $x0, $y1 - $y0)}]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set near [near_reserved $layer $y0 $y1 $width]
                } else {
                    set near [near_reserved $layer $x0 $x1 $width]
                }
                if {$near} { lappend faults [list $x0 $y0 $x1 $y1] }
            }
        }
        if {$faults eq {}} continue
        foreach landing $landings {
            lassign $landing sbox boxes
            set hit 0
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                foreach fault $faults {
                    lassign $fault fx0 fy0 fx1 fy1
                    if {$x1 >= $fx0 - $stack_reach && $x0 <= $fx1 + $stack_reach &&
                        $y1 >= $fy0 - $stack_reach && $y0 <= $fy1 + $stack_reach} { set hit 1 }
                }
            }
            if {$hit} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "landings: $reshaped M6 pads made bars of [expr {2.0 * $m6_bar / $dbu}] um, $removed shapes of stacks near reserved tracks removed"

# STACK CHECK
# Every crossing of M5 and M8 straps of one net must hold a whole stack, and the grid may
# report no failed via, apart from the stacks that the exceptions list with a reason.
source [file join [file dirname [info script]] pdn_exceptions.tcl]
source [file join [file dirname [info script]] pdn_check.tcl]
