set design_input $::env(BUILD_DIR)/synth.v
source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Utilization counts standard cells and macros of the scan-inserted netlist, so every flop
# that scan will swap is counted at its scan twin's area.
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^DFF([HL])QNx(\d+)(_.*)$} [$master getName] -> edge drive suffix]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${drive}${suffix}]
        set area [master_area $twin]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core is 1.2 times as wide as tall at 66% utilization. Rows come in multiples of
# eight, so the core's top edge lies on the M4 pitch and macros flush with it keep their
# pins on track.
set utilization 0.66
set aspect 1.2
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_rows [expr {8 * round(sqrt($core_area / $aspect) / $row_height / 8)}]
set derived_sites [expr {round(sqrt($core_area * $aspect) / $site_width)}]
puts "outline derived from this netlist: $derived_rows rows of $derived_sites sites"

# The outline was frozen at RTL freeze (commit 282ffd2), where the derivation above gave
# 832 rows of 5002 sites. Later netlists keep it, so utilization may drift from 66%.
set rows 832
set sites 5002
set margin 2.160
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows $sites \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# MACROS
# Four corner groups of five: two facing pairs of column-basis banks, whose pins share a
# 10 um channel for the address and read-capture registers, then the group's store SRAM
# with its pins toward the centre. Offsets count from the core edge inward.
# The read pins lie at the lower end of the pin edge, so the south row is mirrored in y
# to bring them to the band, as in the north row. Mirrored, its M4 pins fall on track
# half a pitch above the core's bottom edge.
set channel 10.0
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set group_width [expr {5 * $sram_width + 2 * $channel}]

set banks {}
set stores {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp {colbasis.*lane\D*(\d+).*bank\D*(\d+)} $name -> lane bank]} {
        dict set banks $lane $bank $name
    } elseif {[regexp {store\D*(\d+)} $name -> index]} {
        dict set stores $index $name
    } else {
        error "floorplan: SRAM $name is neither a column-basis bank nor a store SRAM"
    }
}

proc place_group {side level names} {
    global core_lx core_ly core_ux core_uy channel sram_width sram_height
    set offsets [list 0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] \
        [expr {3 * $sram_width + 2 * $channel}] [expr {4 * $sram_width + 2 * $channel}]]
    set inward {1 0 1 0 1}
    set y [expr {$level eq "north" ? $core_uy - $sram_height : $core_ly + 0.024}]
    foreach name $names offset $offsets faces_in $inward {
        if {$side eq "west"} {
            set x [expr {$core_lx + $offset}]
            set orient [expr {$faces_in ? "MY" : "R0"}]
        } else {
            set x [expr {$core_ux - $offset - $sram_width}]
            set orient [expr {$faces_in ? "R0" : "MY"}]
        }
        if {$level eq "south"} {
            set orient [dict get {R0 MX MY R180} $orient]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    }
}
place_group west north [list {*}[lmap bank {0 1 2 3} {dict get $banks 0 $bank}] [dict get $stores 0]]
place_group east north [list {*}[lmap bank {7 6 5 4} {dict get $banks 0 $bank}] [dict get $stores 1]]
place_group west south [list {*}[lmap bank {0 1 2 3} {dict get $banks 1 $bank}] [dict get $stores 2]]
place_group east south [list {*}[lmap bank {7 6 5 4} {dict get $banks 1 $bank}] [dict get $stores 3]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PINS
# Pixel ports cross the middle band on the west and east edges. The fetch stream enters the
# north column, and APB, clocks, resets and scan the south column, with clk at the centre.
set band [format "%.3f-%.3f" [expr {$core_ly + $sram_height + 2}] [expr {$core_uy - $sram_height - 2}]]
set column [format "%.3f-%.3f" [expr {$core_lx + $group_width + 2}] [expr {$core_ux - $group_width - 2}]]
proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }
set south_ports [concat [port_names apb_*] [port_names irq] [port_names pclk] [port_names rst_n] \
    [port_names presetn] [port_names scan_*]]
set_io_pin_constraint -pin_names [port_names s_pix_*] -region left:$band
set_io_pin_constraint -pin_names [port_names m_pix_*] -region right:$band
set_io_pin_constraint -pin_names [port_names s_fetch_*] -region top:$column
set_io_pin_constraint -pin_names $south_ports -region bottom:$column
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# PINS OF A DROP-IN RELEASE
# A release that replaces an earlier one in the SoC takes every signal pin exactly
# where that one has it, from a file of place_pin commands.
if {[info exists ::env(FLOORPLAN_PINS)] && $::env(FLOORPLAN_PINS) ne ""} {
  source $::env(FLOORPLAN_PINS)
}

write_db $build_dir/floorplan.odb
