Run 25: release 3.0's layout at 0.625 ns
========================================

Release 3.0's RTL of run 24's trial 11 was laid out with release 3.0's stage
settings (commit b344bc4), from synthesis to the final layout in 9 min 18 s at
six threads (``make rev3``). The settings differ from release 2.0.1's in
three ways, each found from the routed paths of a trial:

- Placement keeps the port delays as the constraints give them. The
  sign-off aim of the placement stage grew them by up to 30% toward the
  period of the missed clock, so that the repair chased port paths that
  sign-off never sees and then gave up on the rest as out of reach. On
  release 2.0.1's RTL this alone took the routed layout from -77.4 to
  -35.7 ps.
- The clock tree is built with SLVT buffers above the leaves, to 38 ps of
  slew. Its insertion delay at the slow corner fell from 395 to 304 ps, and
  the paths that have no common clock path to credit (port paths, paths
  between gated branches) lose about a tenth of it to the derates. Built to
  40 or 42 ps, the first nets behind the ``u_colbasis`` bank gates read 48.7
  to 54.4 ps of slew once routed, over the 50 ps limit.
- The routed hold pass repairs only missed ends, with 10 ps of setup kept.
  Padding ends that met hold narrowly had put three delay cells (68 to
  72 ps at the fast corner) on fetch inputs that needed 38 ps, which took
  their setup to -17.4 ps (trial 12 below).

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - stage settings
     - routed, before ECO (ps)
     - final, slow corner (ps, endpoints)
     - hold cells
   * - 0 (run 24)
     - release 2.0.1's
     - release 2.0.1's
     - -84.9
     - -77.4, 684
     - 
   * - 11
     - release 3.0's
     - release 2.0.1's
     - -19.2
     - -24.5, 39 (fetch, ``s_pix_tvalid``)
     - 
   * - 12
     - release 3.0's
     - SLVT tree, ports as given
     - +6.0
     - -17.4, 39 (fetch only)
     - 
   * - 13
     - release 3.0's
     - and missed hold only
     - +6.0
     - +6.04, 0
     - 744

Timing of the final layout, each mode and corner in a session of its own
(``make timing-report``)::

    TIMING REPORT func slow: worst setup slack 6.04 ps, 0 endpoints under 0, worst hold slack 11.94 ps
    TIMING REPORT func typical: worst setup slack 82.52 ps, 0 endpoints under 0, worst hold slack 8.55 ps
    TIMING REPORT func fast: worst setup slack 118.82 ps, 0 endpoints under 0, worst hold slack 6.10 ps
    TIMING REPORT shift slow: worst setup slack 281.74 ps, 0 endpoints under 0, worst hold slack 9.15 ps
    TIMING REPORT shift typical: worst setup slack 394.93 ps, 0 endpoints under 0, worst hold slack 8.55 ps
    TIMING REPORT shift fast: worst setup slack 458.24 ps, 0 endpoints under 0, worst hold slack 6.10 ps

The unit reading of the final layout finds no failing endpoint. The port
windows (setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1

   * - inputs
     - setup (ps)
     - hold (ps)
     - padding, fast (ps)
     - cells
   * - ``s_fetch_tdata``, 128
     - +35.4 to +62.9
     - +9.9 to +24.7
     - 0 to 47.8
     - 0 or 1
   * - ``s_fetch_tvalid``, ``tuser``, ``tlast``
     - +47.1 to +53.0
     - +20.7 to +26.6
     - 0 to 25.8
     - 0 or 1
   * - ``s_pix_tdata``, 60 read
     - +104.1 to +135.7
     - +9.8 to +22.4
     - 35.3 to 48.1
     - 1 or 2
   * - ``s_pix_tvalid``, ``tuser``, ``tlast``
     - +6.0, +22.0, +63.4
     - +48.9, +28.7, +26.3
     - 0
     - 0
   * - ``m_pix_tready``
     - +24.8
     - +8.3
     - 0
     - 0

The worst path of the block is now ``s_pix_tvalid`` to the pixel input's
registers, at +6.0 ps.

Own checks on the final layout:

::

    clk: 14179 sinks, insertion 305.7 / 317.6 / 332.0 ps (min / mean / max), skew 26.3 ps (limit 60)
    clk: clock-path slew at 17273 pins, worst 41.7 ps at u_colbasis.g_lane[0].g_bank[7].u_sram.u_clock_gate.u_icg/CLK, 0 over 50 ps
    SCAN SHIFT PASS: 16 chains, 1008 cycles
    VT CHECK PASS: SLVT on 17.0% of 77884 cells, limit 35%
    RULE CHECK PASS
    pass  utilization: 65.00% of the scan-inserted netlist and macros over the frozen core of 60677 um2, at most 66.5
    FLOORPLAN CHECK PASS

The clock figures are at the slow corner; the skew is 23.5 ps at the typical
corner and 24.3 ps at the fast one.

.. image:: r25_rev3_layout.png
   :width: 480
