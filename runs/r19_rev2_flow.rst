Run 19: the flow of release 2.0
===============================

Run 18 showed that release 2.0's clock gates alone met the power goal but
not the setup target, and that the balanced tree added 4,832 hold buffers.
This run judged the flow changes of the plan (Release 2.0, Hold repair and
scan order) on one synthesis and placement of release 2.0's RTL (commit
a689381: 67,311 cells, 55 clock gates), each change measured on the routed
layout. Slacks are from ``scripts/timing_report.tcl`` on the final layout's
extracted SPEF, in ps.

Hold repair and delay cells
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 9 9 9 9

   * - try
     - hold cells (um2)
     - logic cells (um2)
     - setup SS
     - hold FF
     - hold TT
     - hold SS
   * - A: hold on the global routes with the setting ended, then the
       routed repair; buffers
     - 3,259 (264.7)
     - 83,919 (13,204.1)
     - 34.10
     - 10.71
     - 18.28
     - 31.88
   * - B: routed repair only; buffers
     - 3,371 (269.0)
     - 84,152 (13,208.5)
     - 15.66
     - 7.24
     - 15.97
     - 26.70
   * - E: as A, delay cells allowed
     - 3,383 (235.1)
     - 84,154 (13,169.0)
     - 19.84
     - 10.70
     - 18.16
     - 24.56
   * - F: as B, delay cells allowed
     - 2,613 (176.8)
     - 83,394 (13,113.6)
     - 15.54
     - 10.10
     - 15.97
     - 29.91
   * - G: F, no crosstalk terms behind the tree
     - 1,940 (124.9)
     - 80,885 (12,846.4)
     - 43.08
     - 10.33
     - 17.52
     - 32.13
   * - H: ``make rev2``, G with spares
     - 1,938 (124.7)
     - 81,897 (12,974.6)
     - 43.08
     - 10.34
     - 17.50
     - 32.10

Every try took 3 to 4 minutes from the tree to the routed timing. Shift hold
equalled ``func`` hold at every corner in every try.

* Delay cells pay. On the same routed layout the repair took 2,613 cells
  (176.8 um2) with HB1xp67 to HB4xp67 allowed, against 3,371 (269.0 um2) with
  buffers only, for 0.1 ps of worst setup. An HB4xp67 gives 43.2 ps at the
  fast corner for 0.102 um2, against 14.0 ps for a BUFx2 of 0.073 um2. At the
  slow corner it is 2.1 times slower, against 1.9 times for a buffer, so the
  padded ``s_fetch_tdata`` paths into the input register fell from 26.2 to
  15.5 ps of setup.
* Hold on the global routes pays less. Without delay cells it saved 112
  cells, and with them it cost 770 more, because the estimates left 12.2 ps
  of misses on the routed wires and the last round added its own cells.
* The crosstalk terms of the placement's timing setting cost most. With
  them, setup repair behind the tree read the clock about 100 ps short, took
  it as out of reach and stopped early, and its own hold guard added 437
  buffers even with no hold pass. Without them from the tree on, the same
  placement routed with +43.1 ps of setup against +15.5, 673 fewer hold cells
  and 267 um2 less.

Release 2.0's settings are G's. 83 of H's hold cells still come from the
repair's hold guard in the tree and route stages, and 1,855 from the routed
repair (1,825 ``func``, 30 shift). By type: 1,520 HB1, 147 HB2, 74 HB3, 132
HB4 and 65 buffers. Sign-off read H at 71.746 mW, +43.19 ps of setup and
+10.41 ps of hold.

Scan order by leaf
------------------

After the tree, the chains are traced from the database, through the buffer
and inverter pairs that setup repair put on links, and ordered again: leaves in
a serpentine of their centres, flops within a leaf nearest first. Of 15,149
links, those between leaf clock nets fell from 9,389 to 977, and the link
wire from 52.2 to 31.7 mm. 112 repeaters left driving nothing were removed.
Hold cells on scan inputs fell to 505, against 5,274 buffers in release 1.0.
Chain count, domains, lengths (986 or 987 on ``clk``, 362 on ``pclk``) and
the head and tail gates stay.

Spares
------

The spare stage runs release 1.2's plan on the routed layout ahead of the
routed repair, which moved no spare. Spares cost 0.9 ps of setup (F against
H with F's settings).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - cluster placement
     - release 1.2
     - release 2.0
   * - clusters (grid, unit)
     - 88 (60, 28)
     - 78 (50, 28)
   * - spares, tie cells
     - 1,056, 88
     - 936, 78
   * - register to nearest cluster, mean / 95% / max (um)
     - 10.5 / 21.2 / 38.0
     - 11.1 / 21.6 / 56.9
   * - ``u_pix_in`` registers, same
     - 6.3 / 17.3 / 24.7
     - 9.4 / 23.1 / 54.5

Ten grid squares at the corners and in the SRAM channels hold fewer than 100
cells on the new layout and lost their cluster. The 50 grid clusters kept
moved by 2.4 um on average and 11.4 um at most. The unit clusters moved by
9.6 um (median), and four ``u_fetch`` clusters by 32 to 120 um, following the
gated slot registers.

Pins and margins
----------------

Sign-off's frozen check failed H: the pin placer had moved 348 of the 388
signal pins for the new netlist, and the pin order changed with them. The
floorplan of release 2.0 now takes release 1.3's pins exactly from a
``place_pin`` file written from release 1.3's final layout, and the routed
hold repair keeps 6 ps in both modes (design review, F1). The layout built
so is the release candidate of run 20.

Slew of the delay cells
-----------------------

A full sign-off of the layout with release 1.3's pins and the 6 ps margins
failed ``electrical`` alone: two HB1xp67 put in front of a pair of SRAM data
pins (``hold27480`` and ``hold27462``, each driving ``wd_in`` of both SRAMs
of a store pair) read 0.426 and 0.408 ns of slew at the slow corner, against
the kit's 0.32 ns. A slew repair behind the hold passes mended them, but it
resized cells on hold paths and left the fast corner at +2.07 ps. The routed
repair now runs the hold passes, the slew repair and the hold passes again:
the fast corner reads +9.96 ps in both modes, the slow corner +44.71 ps of
setup, and ``electrical`` and ``slack`` pass.

Tree slew and port buffers
--------------------------

With release 1.3's pins, the own clock check failed the layout: the trunk
net ``clknet_2_0_0_clk`` runs 66 um on M6 and M7 to ``clkbuf_3_1_0_clk`` and
read 52.9 ps of slew at the slow corner against the 50 ps limit, with the tree
built to 42 ps. Built to 36 ps, the tree reads 46.5 ps at worst, 24.9 ps of
skew, and 378 to 403 ps of insertion at the slow corner.

Sign-off's ``electrical`` check then failed one port: setup repair at
placement had merged the buffer of ``s_pix_tvalid`` into the AND gate behind
it (``remap22335``, AND2x4, right at the port). Release 2.0 now holds the port
buffers from placement on. Delay cells that the hold repair puts right behind
a port count as the port's buffer, as they did in H.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - layout, fast and slow corners (ps)
     - setup SS
     - hold FF
     - hold TT
     - hold SS
     - clk slew SS
     - clk skew SS
   * - H (old pins, 5 ps and 1 ps margins)
     - 43.08
     - 10.34
     - 17.50
     - 32.10
     - 44.2
     - 21.5
   * - release 1.3's pins, 6 ps margins
     - 44.60
     - 9.96
     - 15.64
     - 29.97
     - 52.9
     - 32.2
   * - and slew repair, tree at 36 ps, port buffers held
     - 41.65
     - 10.40
     - 15.87
     - 30.32
     - 45.3
     - 30.7

The last row is the layout of run 20. Its build in a second folder gave the
same final DEF and database to the byte.

Not checked
-----------

Power was read by sign-off for H alone (71.746 mW). Tries A to G were judged
by their hold cells, area and slack, and the split of power by class and unit
is given for the released layout in run 20.

Tries A to G were compared on one placement seed. The tree database was the
same to the byte in every try, so the setup differences between them come
mostly from the route stage's setup repair, and the hold cell counts are the
firmer figures.
