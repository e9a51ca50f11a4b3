Run 7: south SRAM row mirrored in y
===================================

The placement of run 5 was read unit by unit (``make unit-picture``), with
the M6 and M7 usage of its global route (``make congestion-picture``) and the
routed column-basis buses (``make bus-picture``). The SRAM has its read pins
at the lower end of its pin edge. The north row therefore brought lane 0's
read data to the band, while the south row brought lane 1's 960 read bits to
the south core edge. From there they crossed to the lane multiplexer at the
foot of the SRAMs, where a horizontal wire over a macro can only take M6. The
largest full area of M6 (2,983 GCells at x = 71 to 107 um, y = 0 to 61 um)
carried half lane 1's read data and a third its multiplexer. Both lanes'
buses into the MAC array, and the coefficient fan-out, ran within 1.2 times
the span of their cells and showed no detour.

.. image:: r05_units.png
   :width: 480

.. image:: r05_congestion_m6_m7.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - M6 and M7 on run 5's layout
     - M6
     - M7
   * - global-route wire over the four tracks in five
     - 28.0%
     - 17.2%
   * - detailed-route wire over the four tracks in five
     - 24.7%
     - 13.6%
   * - worst GCell, global route (of all tracks)
     - 87.5%
     - 75.0%
   * - clock trunk share of the layer's wire
     - 2.05%
     - 3.90%

The fix is at the cause. Commit f12bd90 mirrors the south row in y (R0 to
MX, MY to R180), so its read pins face the band as the north row's do, and
sets it 0.024 um above the core's bottom edge so that its M4 pins fall on
track. The outline, the groups and their x positions stay. The flow ran from
the floorplan on the RTL of run 6 (8 threads), first alone and then merged
with the mended grid (commit d49283b).

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (north and south alike)
     - south row mirrored
     - mirrored, with the mended grid
   * - route stage, worst setup before repair (ps)
     - -381.2 (``s2_basis1``)
     - -99.0 (``s2_basis0``)
     - -54.0 (``s2_basis1``)
   * - GCell edges over the adjusted capacity, after repair
     - 121
     - 39
     - 38
   * - flow's own final setup estimate (ps)
     - -11.4
     - +0.1
     - -15.7
   * - sign-off setup / hold slack (ps)
     - +58.3 / +8.7
     - not run
     - +64.1 / +9.1

Sign-off's ``slack`` and ``electrical`` groups on the merged layout::

    PASS  electrical   13 of 13 items passed
    figures: setup_slack_ns=0.064109 hold_slack_ns=0.009135
    setup/func/SS  0.064109 ns, u_coef.s2_coef[404] to u_mac.s3_high[1104]
    hold/func/FF   0.009135 ns, s_fetch_tdata[28] to u_fetch.beat_data[28]

The flow's own estimates of this run still carried the layout tool's
sign-off aim, which read about 80 ps below sign-off here; the routed stages
have since been timed as sign-off times them (see run 8).
