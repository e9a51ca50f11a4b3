# PLACEMENT
# Setup repair at placement merged the buffer of s_pix_tvalid into the AND gate
# behind it, which sign-off's port buffer check fails, so the port buffers are held.
# Only the placement stage has set this variable before it reads the file.
if {[info exists place_hold_port_buffers]} {
  source tools/hooks/rev3/place_timing.tcl
}
set place_hold_port_buffers 1

# TREE
# Behind the tree, timing leaves out the crosstalk terms of placement's setting, which
# made setup repair stop short and pad hold. Hold is repaired on the routed wires only.
# The chains are ordered again once the leaf nets stand, so that a link crosses
# between leaves only where a leaf is used up.
set tree_timing tools/hooks/rev3/tree_timing.tcl
set tree_hold_repair 0
set tree_scan_order flow/back/scan_restitch.tcl

# Nets of about 110 um on M6 and M7 between the first levels behind the u_colbasis
# bank gates read 48.7 to 54.4 ps of slew at the slow corner once routed, against
# the 50 ps limit, with the tree built to 40 or 42 ps. Built to 38 ps with the SLVT
# buffers of the tree hook, the worst clock pin read 43.3 ps.
set tree_clock_slew 38

# GLOBAL ROUTE
# Hold buffers placed on the global routes, even with the placement's timing setting
# ended, came to more cells than those of one repair on the extracted wires.
set route_hold_repair none

# ROUTED ECO
# Hold keeps 6 ps at the fast corner in both modes for the top level's flat timing,
# which reads hold inside the block 4 to 6 ps worse. Delay cells take the place of
# buffer chains: an HB4xp67 gives the delay of three BUFx2 at half their area.
set eco_hold_repair always
set eco_hold_margin 6
set eco_shift_hold_margin 6
set eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# At 0.625 ns the padding of ends that met hold took the padded fetch inputs past
# their setup window, so only missed ends are repaired, with setup kept in hand.
source tools/hooks/rev3/eco_hold.tcl

# Two HB1xp67 in front of a pair of SRAM data pins read 0.43 ns of slew at the slow
# corner against the kit's 0.32 ns, so slew is repaired behind the hold passes.
set eco_slew_repair 1
