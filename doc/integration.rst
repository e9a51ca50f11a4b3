Integration notes
=================

Sylvanite-DMU is delivered as one flat hard block, ``dmu``, on ASAP7. The die
is 274.428 x 228.960 um, frozen with the RTL at commit 282ffd2 and kept since,
with 20 SRAMs in four corner groups and the logic in the cross between them.
Releases 1.1 to 1.4 are each an ECO on the routed layout of the one before,
and none moved a cell of it:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - release
     - commit
     - change
   * - 1.0
     - 56bab64
     - the block as signed off in runs 9 and 10
   * - 1.1
     - 7227597
     - ECO 1, the late-line count (``LATE_COUNT``, bits 15:8 of
       ``DROP_COUNT``), 112 cells added (run 11)
   * - 1.2
     - 5d00f7f
     - ECO 2, 1,056 spare cells in 88 clusters (run 14)
   * - 1.3
     - 8c103fc
     - ECO 3, the ``LOADED`` interrupt (``IRQ_ENABLE`` bit 8), wired from
       eight spares in metal only (run 15)
   * - 1.4
     - 0559f74
     - ECO 4, the core takes no configuration while ``presetn`` is low,
       wired from five spares in metal only (runs 28, 30 and 31)
   * - 2.0
     - 9ca1608
     - a new base layout of release 1.3's function in the same outline and
       pins, with clock gates, routed hold repair and its own spares (runs 17
       to 20)
   * - 2.0.1
     - 02cb282
     - release 2.0's layout with timing models filled on a new grid of port
       drivers (runs 21 and 22)
   * - 2.0.2
     - 0559f74
     - ECO 4 on release 2.0.1's layout, from five of its spares in metal
       only (runs 28, 30 and 31)
   * - 3.0
     - 0559f74
     - the 1.6 GHz grade of release 2.0.2's function in the same outline and
       pins, with ``clk`` at 0.625 ns, in a new layout (runs 23 to 31)

Release 2.0 (commit 9ca1608) is a new base layout of release 1.3's function
in the same outline and pins, with clock gates in front of most enable
registers, hold repaired on the routed wires and its own spares (runs 17 to
20). Release 2.0.1 is the same layout with new timing models, and it replaces
release 2.0's views in ``handoff/rev2/``.

Release 3.0 is a new layout of release 2.0.2's function for the SoC's higher
speed bin, with ``clk`` at 0.625 ns. Its ports behave the same in every cycle,
and its pins, pin order and outline are release 2.0.1's. Its views are in
``handoff/rev3/``. Release 2.0.2's are in ``handoff/rev2_eco4/`` and release
1.4's in ``handoff/eco4/``.

Releases 1.4, 2.0.2 and 3.0 hold the mend of the configuration transfer
across an APB reset (see Changes in releases 1.4, 2.0.2 and 3.0). Releases 1.0
to 1.3 and 2.0.1 lack it and stay as they were, so a new integration takes one
of the three.

``make signoff`` builds and judges all eight from one checkout. The block needs
two clocks, two resets and one supply pair, and it leaves every fifth M6 and M7
track free for the SoC's routing. What the ports and registers do is given in
the Interface specification. The structure and its budgets are in the Design
plan.

Changes in releases 1.4, 2.0.2 and 3.0
--------------------------------------

* The core copies ``presetn`` through a two-flop synchronizer of its own and
  takes no configuration while the copy reads 0. Earlier releases could take
  a set across an APB reset: a power-up state of the APB side when the core
  left reset first, and the transfer register in the cycles before the APB
  reset reached it (Interface specification, Resets).
* At power-up and whenever both resets are asserted, ``presetn`` must be
  asserted before ``rst_n`` is released (see Bring-up). A set that waited in
  the transfer when ``presetn`` fell and was not taken is lost, and software
  commits again.
* The constraints bound the path from ``presetn`` into the core's
  synchronizer with ``set_max_delay -ignore_clock_latency``: its 2,500 ps
  ``pclk`` input delay plus one core period (3,214 ps in releases 1.4 and
  2.0.2, 3,125 ps in release 3.0), with hold between the clocks cut. The
  hand-off constraints in ``handoff/eco4/``, ``handoff/rev2_eco4/`` and
  ``handoff/rev3/`` carry the bound. A Liberty arc cannot carry a bound that
  ignores clock latency, so the timing models time ``presetn`` on ``pclk``
  alone and have no arc from it on ``clk``. A top level that times the block
  from its models keeps ``presetn`` asynchronous to ``clk``; one that times it
  flat reads the bound from the hand-off constraints.
* Releases 1.4 and 2.0.2 are ECOs on the routed layouts of releases 1.3 and
  2.0.1 that wire two spare flops, an AND2, a NOR2 and an OR4 in metal only.
  No cell moved, and pins, outline, placement and the clock tree are those of
  the release before, except that the two flops join a ``clk`` leaf.
  In their timing models the longer ``presetn`` net moves its setup time
  later and its hold time earlier against ``pclk``, by up to 43.6 ps in
  release 1.4 and 64.5 ps in release 2.0.2, within its 2,500 ps input delay.
  No other figure moves by more than 0.9 ps in release 1.4, or 3.1 ps
  (``rst_n`` hold) in release 2.0.2, whose flops share a ``clk`` leaf with
  the core's reset register. Release 3.0 takes the change in its RTL and in a
  new layout of its own.

Changes in release 3.0
----------------------

* ``clk`` has a period of 0.625 ns in ``func``. ``pclk`` stays at 5 ns and
  the shift mode at 10 ns. The port delays that the constraints give are
  release 2.0.2's in absolute time (pixel in 285 ps, pixel out 320 ps, fetch
  355 ps), so the constraints in ``handoff/rev3/`` differ from release
  2.0.2's in the period, in the 625 ps bound on the paths between the clocks
  and in the ``presetn`` bound (3,125 ps against 3,214 ps).
* Every port carries the same values in every cycle as release 2.0.2's, and
  the registers of the Interface specification behave the same. The pixel
  latency is 8 cycles, and the workload runs at 3,194.9 Mpixel/s on the
  bench's 0.626 ns clock.
* Pins, pin order, outline and the SoC's reserved tracks are unchanged
  (sign-off ``frozen``). The SRAMs keep their places.
* The clock tree's insertion delay is lower: ``clk`` reaches its register
  and SRAM clock pins at 315.1 to 344.8 ps at the slow corner, against
  release 2.0.1's 350.6 to 381.2 ps, and at 201.5 to 230.4 ps at the fast
  corner, against 207.4 to 235.2 ps (run 30). A top level that balances its
  own clock against the block's must use release 3.0's figures, which the
  timing models carry.
* Hold inside the block at the fast corner is +5.76 ps at sign-off (run 30),
  against the 6 ps that earlier releases kept for the top level's flat
  timing. Setup at the slow corner is +2.7 ps, on the path from
  ``s_pix_tvalid`` into the pixel input.
* Power on the workload at the typical corner is 78.73 mW over the bench's
  own time (0.626 ns cycles), about 78.85 mW at 0.625 ns with the dynamic
  part scaled by the clock, and the standard cells take 12,559.7 um2
  (run 30).

Changes in release 2.0.1
------------------------

Release 2.0.1 is release 2.0's layout to the byte. The routed database, DEF,
GDS, netlist and the three SPEF files keep release 2.0's manifest entries, and
nothing changes at the pins, in the constraints or in the GDS.

* The six timing models in ``handoff/rev2/`` are filled again on a grid of
  port drivers that keeps off the slews of the model check's driver (see
  Timing models), and the model check now passes in both modes at all three
  corners (run 21).
* At the ideal edge every model figure is release 2.0's. With the block's own
  port driver (BUFx4) on the clock or data ports, which is no longer a grid
  point, setup and hold times change by up to 1.3 ps (``presetn`` hold at
  the slow corner). They now agree with flat timing of the routed block to
  within 1.3 ps, and to within 0.3 ps where the model is the more optimistic
  (``scan_in[1]`` setup in ``shift`` at the slow corner). With BUFx2 on every
  input the figures change by up to 1.1 ps. Clock-to-output at the ideal clock edge and the clock
  tree paths are unchanged.
* The abstract, both mode constraints and the clock-check report differ from
  release 2.0's only in their first line, which names the commit of the
  views. The rule-check report and the spare map are unchanged.

Changes in release 2.0
----------------------

Release 2.0 is a new base layout of release 1.3's function, built for less
power and area, and a drop-in for the SoC (runs 17 to 20).

* Nothing changes at the pins. Ports, pin shapes, layers, places and order,
  the outline, the supply straps and the reserved tracks are release 1.3's,
  and sign-off's ``frozen`` table holds them against release 1.3's layout. The
  function is release 1.3's, register for register at the ports and cycle for
  cycle, and the interrupt of release 1.3 (``IRQ_ENABLE`` bit 8) is in the RTL.
* The constraints are release 1.3's. The timing models are new, since every
  path inside was laid out again: the figures of ``handoff/rev2/`` replace
  those of ``handoff/eco3/``. Budgets at the ports are unchanged.
* 33 clock gates stand in front of 4,035 enable registers (see the Design
  plan, Release 2.0). They open in shift mode through ``scan_en``, as the
  SRAM gates did. The block draws 72.75 mW at the typical corner for the
  bench workload, against 83.07 mW for release 1.3, and has 13,051.2 um2 of
  standard cells against 14,778.6.
* The clock arrives later inside the block: ``clk``'s insertion delay at the
  slow corner is 351 to 381 ps (release 1.3: 301 to 330 ps), with 30.7 ps of
  skew at the register and SRAM clock pins. The SoC sees this only through the timing models.
* Hold inside the block keeps at least 6 ps at the fast corner in both modes
  for the SoC's flat timing, which reads hold inside a block 4 to 6 ps worse.
* The scan chains keep their count, domains and lengths, but their order is
  new (chains are ordered by leaf clock net after the tree). Test patterns of
  release 1.x do not apply.
* Release 2.0 carries its own spares: 1,014 in 78 clusters with one tie cell
  each, placed from release 2.0's logic. ``handoff/rev2/spare_map.csv``
  replaces release 1.3's map, and no spare of release 2.0 is used.
* Release 2.0's views, the rule-check and clock-check reports and the
  manifest were in ``handoff/rev2/``. Its models agreed with flat timing of
  the routed block at every port figure, but the project's model check failed
  at the fast corner, where the check driver's slew at ``apb_paddr[3]`` fell
  on a point of that port's setup table, so that table was not tested between
  its points (run 20). Release 2.0.1 replaces those models.

Changes in release 1.3
----------------------

* ``IRQ_ENABLE`` bit 8 enables ``STATUS.LOADED`` as an interrupt source, so
  ``irq`` is also high while ``LOADED`` and bit 8 are both 1 (see the
  Interface specification, Registers). The source is a level: set bit 8 only
  once ``LOADED`` reads 0 to hear of a reload, keep bit 8 by read, modify and
  write when bits 4:0 change, and clear the source by writing bit 8 as 0.
* The change was made in metal and vias only, from eight spares of release
  1.2 (run 15). No cell was added, removed, moved or resized, and the base
  layers equal release 1.2's. The spare map in ``handoff/eco3/`` marks the
  used spares.
* ``pclk`` has one more sink: the spare flop ``spare_c061_flop0``, which
  holds bit 8, hangs on ``clknet_leaf_24_pclk``. It is not in any scan chain.
* Release 1.3's views are in ``handoff/eco3/``. Ports, pins and constraints
  are unchanged.

Changes in release 1.2
----------------------

* Release 1.2 is release 1.1 with 1,056 spare cells in 88 clusters and one
  tie cell for each cluster, placed into free sites of the release 1.1 layout
  (run 14). No release cell has moved, and the function, the pins, the
  constraints and the scan chains are those of release 1.1.
* ``handoff/eco2/spare_map.csv`` lists every spare (see Spare cells), and the
  release's views are in ``handoff/eco2/``.

Changes in release 1.1
----------------------

* ``DROP_COUNT`` bits 15:8 read ``LATE_COUNT``, the lines passed uncorrected
  for lateness, modulo 256. Software that read the register as an 8-bit drop
  count must mask bits 15:8. Every other register, port, pin and constraint is
  unchanged.
* The outline, the pins, the supply straps and the reserved tracks are those
  of release 1.0, and no release cell has moved. 112 cells were added beside
  the crossing and APB logic in the south column.
* Scan chain 0 gained 16 flops and chain 15 gained 8 (see Scan).
* The timing models are filled from flat timing at a grid of port slews and
  loads, for both releases (see Timing models). Release 1.1's views are in
  ``handoff/eco1/``, release 1.0's in ``handoff/``.
* ``pclk`` has 16 more sinks, and its skew at the slow corner rose from 3.5 to
  6.5 ps. ``clk`` arrivals and skew are unchanged.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - port
     - rate or length
     - notes
   * - ``clk``
     - 1.4 GHz (714 ps)
     - core clock, pixel, fetch and scan chains 0 to 14
   * - ``pclk``
     - 200 MHz (5 ns)
     - APB registers, ``irq`` and scan chain 15
   * - ``rst_n``
     - 3 ``pclk`` periods and 24 ``clk`` cycles
     - core reset, active low, synchronous to ``clk``
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB reset, active low, synchronous to ``pclk``

The two clocks are asynchronous, and the block synchronizes each crossing
itself. Both resets are synchronous, so their clocks must run while they are
asserted. Either reset may be asserted alone. A reset is registered at
its port, and the logic behind it is in reset two edges after the port register
first samples it low.

The clock trees of release 1.0 reach the registers and SRAMs with these late
arrivals from the clock ports, with the derates of the constraints and the
BUFx4 that they put on every input, clock ports included (``make
clock-check``, run 9). The figures are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``clk`` min / mean / max (ps)
     - ``pclk`` min / mean / max (ps)
     - ``clk`` skew, worst clock-path slew (ps)
   * - slow
     - 300.8 / 318.8 / 329.8
     - 102.8 / 104.5 / 106.3
     - 29.0, 45.1
   * - typical
     - 225.4 / 237.7 / 248.9
     - 75.3 / 76.5 / 79.3
     - 23.5, 40.0
   * - fast
     - 181.9 / 191.5 / 202.7
     - 59.5 / 60.7 / 63.9
     - 20.8, 38.8

The earliest ``clk`` arrival is at an SRAM clock pin, one clock gate deeper
than the registers. The slew limit of the constraints is 50 ps on every clock
path, and sign-off's bar at register clock pins is 60 ps.

Bring-up
--------

We expect this order after power-up:

1. Start ``clk`` and ``pclk``, and assert ``rst_n`` and ``presetn`` for at least
   their minimum lengths, ``presetn`` before ``rst_n`` is released. Release
   them in either order.
2. Wait for ``COMMIT.CORE_UP``. Write ``WIDTH``, ``HEIGHT``, ``LEVEL``,
   ``RECIP`` and ``CTRL`` (``ENABLE`` at 1 to correct), then write ``COMMIT``
   bit 0. Wait until ``BUSY`` is 0 and ``VALID`` is 1. ``s_pix_tready`` and
   ``s_fetch_tready`` stay low until then.
3. Load the column basis as one record with ``s_fetch_tuser`` = 0 and ``WIDTH``
   beats, using the width of the newest committed set. Wait for
   ``STATUS.LOADED``.
4. Send frames. The first beat of a frame carries ``s_pix_tuser`` and the last
   beat of each line ``s_pix_tlast``. The first frame after a core reset is
   frame 0.

During frames the fetch stream carries, for each block row n, the weights
record of block row n and then the row bases of lines 32n to 32n+31 in order,
before moving on to block row n+1. With the store's port free, a line is
corrected when its row basis and its block row's last weight word were
accepted at least 12 ``clk`` cycles before the line's first beat. Late lines
pass uncorrected and set ``ROW_LATE`` or ``WEIGHTS_LATE``.

A column-basis record may come between any two records. It starts at the end
of the line in progress, and lines that start while it loads pass uncorrected.
After a core reset the column basis must be loaded again, and the APB side
resends the last committed configuration by itself.

Pins
----

All signal pins are on M4 (west and east edges) or M5 (north and south edges).
The regions below were set at the frozen outline (run 3, commit 282ffd2) and
are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 26 50 14

   * - edge
     - region
     - ports
     - pins
   * - west
     - y = 88.16 to 140.80 um
     - ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tdata[63:0]``,
       ``s_pix_tlast``, ``s_pix_tuser``
     - 68
   * - east
     - y = 88.16 to 140.80 um
     - ``m_pix_tvalid``, ``m_pix_tready``, ``m_pix_tdata[63:0]``,
       ``m_pix_tlast``, ``m_pix_tuser``
     - 68
   * - north
     - x = 107.76 to 166.67 um
     - ``s_fetch_tvalid``, ``s_fetch_tready``, ``s_fetch_tdata[127:0]``,
       ``s_fetch_tuser[1:0]``, ``s_fetch_tlast``
     - 133
   * - south
     - x = 107.76 to 166.67 um
     - ``apb_*`` (81), ``irq``, ``pclk``, ``presetn``, ``rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 118
   * - south
     - x = 137.20 um
     - ``clk``, at the middle of the edge
     - 1

Constraints
-----------

The block is timed in two modes. Both read the same clock and port files, and
both use a setup uncertainty of 21 ps, a hold uncertainty of 8 ps, a derate of
5% on cells and nets and of 10% on the SRAM. In both, the paths between the
clocks are bounded to 714 ps of data path with no hold check. Setup is timed
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF,
0.77 V, 0 C), and both at every corner in sign-off. Clock paths of ``clk`` and
``pclk`` are limited to a transition of 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - mode
     - clocks
     - holds
   * - ``func``
     - ``clk`` 714 ps, ``pclk`` 5 ns
     - ``scan_en`` at 0, scan chains cut at both ends by the gated heads and
       tails
   * - ``shift``
     - both 10 ns
     - ``scan_en`` at 1, chains shifting, scan ports on the clock of their
       chain

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - ports
     - budget outside the block
     - clock
   * - ``s_pix_*``
     - 285 ps
     - ``clk``
   * - ``m_pix_*``, ``rst_n``
     - 320 ps
     - ``clk``
   * - ``s_fetch_*``
     - 355 ps
     - ``clk``
   * - ``apb_*``, ``irq``, ``presetn``
     - 2500 ps
     - ``pclk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 4000 ps
     - ``clk``, chain 15 on ``pclk``

Budgets count from the mean clock arrival at the block's registers. The SoC
registers that face the block must therefore be clocked at that arrival, as a
tree balanced to the block's insertion delay does. Inputs are driven by a BUFx4
and outputs load 5 fF. Every output comes from a register, apart from
``scan_out`` and the tied-off bits of ``m_pix_tdata``.

Power
-----

The block has one domain, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its supply
pins are the M9 straps, 1.6 um wide and running the full core height: 14
``VSS`` straps centred at x = 4.16 + 20.48k um, k = 0 to 13, and 13 ``VDD``
straps at x = 8.00 + 20.48k um, k = 0 to 12. The SoC connects its grid to these
straps. Every crossing of M5 and M8 straps of one net holds a full via stack,
which the grid stage checks. Release 1.0 draws 83.0 mW at the typical corner for
the bench workload, with a static drop of 0.30% on ``VDD`` and 0.27% on ``VSS``
against a budget of 2.0% on each rail (run 9). Release 1.1 draws 83.1 mW with
the same drops (run 11). Release 2.0 draws 72.7 mW with a drop of 0.31% (run
20). The drop is the block's own, fed
over all its M9 straps, so the SoC's grid adds its share on top. M8 is filled
with the block's straps and the abstract covers M9 apart from the supply pins,
so the SoC routes signals over the block only on the reserved tracks.

Reserved tracks
---------------

Every fifth M6 and M7 track, counted from the block's die origin, is free for
the SoC. The M6 tracks are horizontal at y = 0.016 + 0.064i um and the M7
tracks vertical at x = 0.016 + 0.064i um, and the reserved ones are those with
i a multiple of 5, one every 0.32 um. The block keeps its shapes clear of a
minimum-width wire (0.032 um) centred on each of them.

These rules bind the SoC's routing over the block:

* Route only on the reserved tracks, with wires of the minimum width
  (0.032 um). A wider wire needs 0.072 um of spacing, which the block does not
  leave.
* Place the block without rotation or mirroring, at an origin that is a
  multiple of 0.064 um in both axes, so that the reserved tracks fall on the
  SoC's M6 and M7 tracks.
* Cross the block on the reserved tracks without ending or turning a wire over
  it. A line end needs end-of-line spacing from the block's wires on the
  neighbouring tracks, which the abstract does not show.

The abstract obstructs M6 and M7 between the reserved tracks. Each stripe
stops 0.048 um from a reserved track's centre, which is half the minimum width
plus the minimum spacing, and carries a design-rule width of 0.032 um. At its
drawn width of 0.224 um the spacing table would ask 0.072 um of the SoC's wire
and close the track. The block's shapes next to a reserved track end exactly
at the stripe's edge (74,655 on M6 and 35,304 on M7 in run 5), and every
routed shape of the block lies under an obstruction or a pin.

Hand-off views
--------------

Outputs are written under ``build/dmu``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - file
     - target
     - contents
   * - ``final.gds``
     - ``make gds``
     - merged layout of the standard cells and routing
   * - ``final.def``, ``final.v``
     - ``make final``
     - placed and routed layout, netlist without taps, fillers and decaps
   * - ``final_slow.spef``, ``final_typical.spef``, ``final_fast.spef``
     - ``make final``
     - extracted parasitics
   * - ``views/dmu.lef``
     - ``make views``
     - abstract with the pins as laid out, M1 to M5 and M8 obstructed whole,
       M6 and M7 obstructed between the reserved tracks and the M9 straps as
       supply pins (``make abstract-check``)
   * - ``views/dmu_func_slow.lib`` and the other five
     - ``make views``
     - timing models for ``func`` and ``shift`` at the slow, typical and fast
       corners (``make model-check``)
   * - ``views/dmu_func.sdc``, ``views/dmu_shift.sdc``
     - ``make views``
     - constraints of each mode, written at the slow corner
   * - ``handoff/MANIFEST``
     - ``make manifest``
     - SHA-256 of the files above and the commit of the flow's inputs
   * - ``scan_chains.txt``
     - ``make place``
     - chain number, domain, length and the flops in shift order

Release 1.1 writes the same files under ``build/dmu_eco1`` through ``make
eco1``, ``make eco1-views`` and ``make eco1-handoff``, with the chain file
written by the ECO stage. Releases 1.2 and 1.3 do the same under
``build/dmu_eco2`` and ``build/dmu_eco3`` (``make eco2-handoff``, ``make
eco3-handoff``), and add the spare map to their views.

The abstract, the six timing models and the two mode constraints are
committed for each release, release 1.0's in ``handoff/``, release 1.1's in
``handoff/eco1/``, release 1.2's in ``handoff/eco2/``, release 1.3's in
``handoff/eco3/`` and release 2.0's in ``handoff/rev2/``, each with a ``MANIFEST`` that gives the SHA-256 sum of every
hand-off file of its build and the commit of the inputs that made them, and
with the rule-check and clock-check reports of its layout. Each view names its
generator and that commit in its first line. Sign-off's ``rebuilt`` check
compares the committed views with the ones just built.

``make handoff`` builds the final layout, the GDS and the views, and writes
the manifest. ``make signoff`` adds, for each release, the sign-off run and the
project's own checks (rules, the abstract, the timing models, the SRAM
references, clock skew, scan shift, threshold voltages, floorplan).

Timing models
-------------

The models are written by the sign-off timer from the final netlist and
parasitics, in one session for each mode and corner, from the constraints
without their port drivers. The timer leaves the derates out of the arcs,
writes a single clock-to-output table and gives the arcs no dependence on the
port slews. The flow therefore fills every table from flat timing of the
routed block at a grid of its own:

* On the clock ports and on the data ports, six driver points each: an ideal
  edge, the block's own port driver (BUFx4_ASAP7_75t_L), and BUFx10_L,
  BUFx3_R, HB1xp67_SL and HB4xp67_R. They span the port slews from strong
  drivers to two to four times those of BUFx2.
* On the outputs, eight loads from 0 to 160 fF.

Release 2.0.1's models use another grid on the clock and data ports: the
ideal edge, BUFx6f_L, BUFx3_SL, BUFx2_R, HB1xp67_SL and HB4xp67_R, without
the block's own driver. BUFx4 and BUFx2 of the same flavour give nearly the
same rising slew at a lightly loaded pin (within 0.0005 ps at
``apb_paddr[3]`` at the fast corner), so with BUFx4 on the grid the model
check's last pass could not read a table between its points. At every pin
that a table reads, in both modes and at all three corners, BUFx3_SL and
BUFx6f_L stay below BUFx2's slew and BUFx2_R, HB1xp67_SL and HB4xp67_R above
it. At the fast corner the nearest grid slews lie 0.55 ps (11.5%) below and
0.46 ps (9.6%) above the check driver's, and more at the slower corners. The
derivation is in the Design plan (Release 2.0.1), and ``make
rev2-model-grid`` reads the distances from the built models (run 21).

Each setup and hold table takes as its index the model pin's slews at the
grid points, and as its values the model's own figure plus the flat-minus-model
difference timed there. Each clock-to-output table is filled the same way over
the clock pin slew and the load. The clock and data slews are kept on separate
axes because a weaker driver can raise the one and lower the other. The flow
also adds an arc for the earliest clock-to-output and moves the clock tree
paths to the flat insertion delays. The models carry the block's derates, so
the SoC must not derate their arcs again. They carry no clock uncertainty.

The earlier folds took the difference as linear in port slew from two or
three probes, and the ``scan_in`` ports of ``shift`` at the slow corner showed
why that misses. Their long port wires (8 to 11 fF) feed weak repeaters ahead
of the chain heads, so the flat-minus-model difference is convex in the data
pin slew (for ``scan_in[12]`` it rises 0.33 ps per ps up to BUFx4's slew and
0.49 ps per ps beyond), and a line through the ideal and BUFx4 points fell
2.8 ps short at BUFx2.

The models carry the clock insertion delay inside every arc and as minimum
and maximum clock tree paths, which are the earliest and latest arrival at the
block's registers with the derates and an ideal clock port (release 1.0,
``make model-check``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``pclk`` earliest (ps)
     - ``pclk`` latest (ps)
   * - slow
     - 250.4
     - 315.6
     - 71.1
     - 87.3
   * - typical
     - 189.0
     - 239.5
     - 53.7
     - 66.9
   * - fast
     - 153.6
     - 196.1
     - 43.7
     - 55.4

These are the figures of ``func``. In ``shift`` the earliest ``clk`` arrival is
0.3 to 4.6 ps later, and the rest is the same. They lie below the clock
check's figures because the port's driving cell is left to the SoC.

The model check (``make model-check``) times each model against the flat
block at the ideal edge, with BUFx4 on the clock ports, and with BUFx4 on
every input, all of them points of the grid, and once more with BUFx2 on
every input, which lies between the grid points and is timed apart, by the
worst path from or to each port. At the slow corner BUFx2 gives a clock slew
of 31.5 ps at ``clk`` against 22.4 ps with BUFx4, and data slews of about 10 ps
against 12 to 13 ps. The check also fails where a BUFx2 slew falls on a point
of a model's table, so that the last pass stays independent of the fill. Its
tolerance is 2 ps or 2% of the flat figure, whichever is larger. 2 ps is a
tenth of the setup uncertainty, and 2% covers the interpolation in the tables
of long clock-to-output arcs. The three grid passes agree to within 0.05 ps in
every mode and corner, and the BUFx2 pass gives the same figures on both
releases' layouts (run 12):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - figures out of tolerance
     - worst difference (ps)
   * - ``func``
     - slow
     - 0 of 666
     - -1.0
   * - ``func``
     - typical
     - 0 of 666
     - -0.6
   * - ``func``
     - fast
     - 0 of 666
     - +0.7
   * - ``shift``
     - slow
     - 0 of 712
     - -1.0
   * - ``shift``
     - typical
     - 0 of 712
     - -0.6
   * - ``shift``
     - fast
     - 0 of 712
     - +0.7

Release 1.0 left four figures out of tolerance in ``shift`` at the slow corner,
by up to 3.5 ps beyond it, after two folds that were linear in port slew (one
offset per arc, then tables from three probes). The filled tables bring those
four within 0.6 ps. Clock-to-output is checked at the 5 fF load, which is a
point of the grid, so the loads between grid points are not checked.

On release 2.0.1 only the ideal edge is a grid point. All four passes keep
every figure within tolerance in both modes at all three corners, with no
check slew on a table point (run 21):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - ideal (ps)
     - BUFx4 on clocks (ps)
     - BUFx4 on inputs (ps)
     - BUFx2 on inputs (ps)
   * - slow
     - -0.0
     - +0.4
     - +1.3
     - -0.5 / -0.6
   * - typical
     - -0.0
     - +0.2
     - +0.6
     - -0.3 / +0.6
   * - fast
     - -0.0 / +0.0
     - +0.2
     - +0.6
     - -0.1 / +0.3

The figures are the worst model-minus-flat difference of each pass, for
``func`` / ``shift`` where they differ, with 0 of 666 (``func``) and 686
(``shift``) figures out of tolerance in every pass.

Scan
----

There are 16 chains. Chains 0 to 14 hold the ``clk`` flops and chain 15 the
``pclk`` flops. Hold ``scan_en`` at 0 in functional use. ``scan_out`` then reads
0 and ``scan_in`` is ignored. To shift, hold ``scan_en`` at 1 and run both
clocks at 100 MHz or slower. ``scan_en`` also opens the clock gates. Each link
runs from QN to SI, so a bit is inverted at each stage, and the chain file
gives the order. The first stages of the synchronizers are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 25 25

   * - chains
     - clock
     - ports
     - flops in each, release 1.0
     - flops in each, release 1.1
   * - 0
     - ``clk``
     - ``scan_in[0]`` to ``scan_out[0]``
     - 985
     - 1001
   * - 1 to 14
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - 985 or 986
     - 985 or 986
   * - 15
     - ``pclk``
     - ``scan_in[15]`` to ``scan_out[15]``
     - 353
     - 361

Release 1.1 added the 16 scan flops of the late count and its Gray register to
chain 0, right behind ``u_cdc.drop_count[5]``, and the 8 second stages of its
synchronizers to chain 15, right behind the second stage of
``u_apb.g_drop_sync[6]``. Their first stages are not scanned, as in release
1.0. No other chain changed, and each chain file gives the order.

Release 2.0 keeps the 16 chains, their ports and domains, but orders each
chain again after the clock tree, leaf clock net by leaf clock net. Chains 0
and 7 hold 986 flops, chains 1 to 6 and 8 to 14 hold 987, and chain 15 holds
362: release 1.3's 361 ``pclk`` scan flops and the register of
``IRQ_ENABLE`` bit 8 (``u_apb.irq_enable_loaded``), which release 1.3 held in a spare flop outside the
chains. Release 2.0 shifts 987 ``clk`` cycles and 362 ``pclk`` cycles to
fill its chains.

To load or unload the chains:

1. Hold ``rst_n`` and ``presetn`` high and ``scan_en`` at 1, and run ``clk``
   and ``pclk`` at 100 MHz or slower.
2. Shift 986 cycles to fill chains 0 to 14 (1,001 in release 1.1); chain 15
   is full after 353 ``pclk`` cycles (361 in release 1.1). Each bit is
   inverted at every link of its chain.
3. Return ``scan_en`` to 0 before functional use, and apply both resets, since
   shifting leaves the registers in any state.

``make scan-sim`` shifts a pattern through every chain of the final netlist in
the simulator and checks it at each ``scan_out``.

Spare cells
-----------

Release 2.0 carries its own spares, placed by the same plan from its own
logic: 936 spares and 78 tie cells in 78 clusters (50 on the grid and 28 at
the control units), listed in ``handoff/rev2/spare_map.csv``. None is used.
What follows describes release 1.2's spares, and every rule holds for release
2.0's.

From release 1.2 on, the block carries spare cells from which a later fix can
be wired in metal alone. There are 88 clusters, one in each 30 um square of the
core that holds logic and 28 more at the control units (``u_apb``, ``u_cdc``,
``u_fetch``, ``u_pix_in``, ``u_out``). Each cluster holds the cells below, all
LVT, within a few microns of its centre. The Design plan derives the mix and
the spacing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - kind
     - master
     - use
   * - ``flop0``, ``flop1``
     - SDFHx1
     - a register bit in either clock domain
   * - ``select``
     - AO22x1
     - a 2-to-1 select, or hold and load of a register
   * - ``andor``
     - AO21x1
     - an OR into a read-data or interrupt term
   * - ``and4``, ``or4``
     - AND4x1, OR4x1
     - a decode of up to four high and four low inputs
   * - ``and2``, ``nand2``, ``nor2``, ``inv``
     - AND2x2, NAND2x1, NOR2x1, INVx1
     - glue, reset terms and polarity
   * - ``buf0``, ``buf1``
     - BUFx2
     - a repeater for setup or a delay for hold
   * - ``tie``
     - TIELOx1
     - holds every input of the cluster low

A spare is named ``spare_cNNN_KIND``. Every input, the flops' clock, scan
enable and scan input included, is on the cluster's net ``spare_cNNN_tie_lo``,
and every output is open. The spares and the tie nets are marked
do-not-touch in the database. The spare map (``handoff/eco2/spare_map.csv``,
written by ``make eco2-spare-map`` with ``scripts/spare_map.py``) gives each
spare's name, master, cluster, kind, place (lower left corner, um) and whether a
change uses it. A spare counts as used once an output drives a net or an input
has left the tie net.

A fix that uses spares:

1. Picks them from the map, near the logic they join (the clusters of the
   control units for APB and crossing logic).
2. Takes each used input off the tie net and onto its signal, and connects
   the output, on the routed database, in metal and vias only.
3. For a flop, connects the clock pin to the nearest leaf net of its domain
   that drives fewer than 20 sinks. The spare flop joins no scan chain, so
   its faults are not reached by scan unless the fix also wires SI and SE
   into a chain.
4. Reroutes only the nets it changed and writes the spare map again.

Release 1.3 used eight spares in this way, and ``handoff/eco3/spare_map.csv``
marks them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - spare
     - function in release 1.3
   * - ``spare_c061_flop0``
     - ``IRQ_ENABLE[8]``, clocked by ``clknet_leaf_24_pclk``
   * - ``spare_c061_inv``
     - the bit's true value from the flop's QN
   * - ``spare_c061_and2``
     - ``apb_pwdata[8]`` under the APB reset
   * - ``spare_c061_select``
     - load or hold of the bit, on the release's hold term of ``IRQ_ENABLE``
   * - ``spare_c061_nor2``, ``spare_c061_andor``
     - ``LOADED`` and bit 8 ORed onto the next state of ``irq``
   * - ``spare_c025_nor2``, ``spare_c025_andor``
     - bit 8 ORed onto the next state of ``apb_prdata[8]`` when
       ``IRQ_ENABLE`` is read

Rebuilding
----------

Two builds from clean checkouts of one commit give the same databases, to the
byte, at every stage from synthesis to the final DEF, SPEF and GDS. This was
seen at 8 threads, at 4 threads and on one core, over a leftover build of
older RTL, and for release 1.0 itself, whose clean build equals the layout of
run 9. Each stage's stamp hashes the repository files it reads, the kit's
libraries and LEFs, the sign-off constraint helper and the programs' versions,
so a stage reruns exactly when one of them changes. Runs 3 to 5, whose timing
differed, shared one placement, and their figures moved only with the changes
to the clock tree, route and ECO stages between them.

Known limits
------------

* The SRAM has a typical timing view only. It is used at all corners with a
  derate of 10%.
* The kit has one set of extraction rules, so the slow, typical and fast SPEF
  files are the same extraction under three names.
* The sign-off DRC deck checks a sample of windows only, so the clean result of
  run 9 does not cover the whole die.
* The SRAM abstracts have no layout, so ``final.gds`` holds an empty cell
  ``fakeram_256x128``, referenced at each of the 20 SRAMs' placements. The SoC
  merges the SRAM's layout into that cell. ``make sram-check`` lists the
  references and checks them against the DEF.
* The abstract has no obstructions on the cut layers. Every cut of the block
  lies under metal that is obstructed or a pin.
* No scan capture mode or test patterns exist.
