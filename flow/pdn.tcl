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
# Each SRAM gets M5 straps across its M4 supply pins, in the same phase as the core's, and
# only as many as lie wholly over the pins.
set sram_pitch [expr {4 * $track_period}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set offset [expr {[strap_offset M7 [expr {double([$box xMin]) / $dbu}] $m5_width] + $track_period}]
    set count [strap_count [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        $offset $m5_width $sram_pitch]
    regsub -all {[][\\.*+?(){}^$|]} $name {\\&} pattern
    define_pdn_grid -name $name -macro -instances [list ^$pattern\$] -halo {0 0 0 0} -voltage_domains CORE
    add_pdn_stripe -grid $name -layer M5 -width $m5_width -spacing [expr {$track_period - $m5_width}] \
        -pitch $sram_pitch -offset $offset -number_of_straps $count
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M8} -ongrid {M6 M7} -fixed_vias {VIA56 VIA67} -max_rows 1 -max_columns 1
}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt
