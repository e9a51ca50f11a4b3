Run 29: release 3.0 laid out again with ECO 4's change
======================================================

Release 3.0 was not yet released, so it takes ECO 4's change (run 28) in its
own RTL, ``rev3/rtl/``, with ``presetn`` cut from ``clk`` in
``rev3/constraints/``, and is laid out again with its release settings
(``make rev3``, five threads). The RTL adds two registers, the copy of
``presetn``, and one AND term on the synchronized commit request.

The first run stopped in the clock tree stage with::

  [ERROR FLW-0142] chain 14 splits or breaks after 367 flops

The chain was whole. Its 368th flop, ``u_fetch.wr_data[76]``, also drives wide
logic, and placement repair had built a buffer tree on its output in which the
next SI pin hung 15 repeaters deep. The restitch walk followed at most 8
repeaters. Release 2.0.1's deepest link is 5. The walk now follows 64
(``flow/back/scan_restitch.tcl``, commit 82d050e), release 2.0.1's layout
rebuilt to the byte with it, and the run went through: 16 chains restitched
by leaf, 14,504 links of which 981 cross between leaves (30,464 um).

Final layout against the layout of commit b344bc4 (run 25), the flow's own
timing, each mode and corner in a session of its own:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - run 25 (b344bc4)
     - run 29
   * - setup, ``func`` at SS
     - +6.04 ps
     - +26.99 ps
   * - hold, FF
     - +6.10 ps
     - +6.27 ps
   * - setup at TT and FF
     - +82.5, +118.8 ps
     - +101.3, +141.2 ps
   * - hold cells of the routed pass
     - 744
     - 523
   * - ``clk`` insertion at SS (min / mean / max)
     - 305.7 / 318.5 / 332.0 ps
     - 292.3 / 305.4 / 320.4 ps
   * - ``clk`` skew at SS (own check)
     - 26.3 ps
     - 28.2 ps
   * - worst clock-path slew at SS
     - 41.7 ps
     - 38.6 ps

::

    TIMING REPORT func slow: worst setup slack 26.99 ps, 0 endpoints under 0, worst hold slack 15.90 ps
    TIMING REPORT func typical: worst setup slack 101.33 ps, 0 endpoints under 0, worst hold slack 9.39 ps
    TIMING REPORT func fast: worst setup slack 141.19 ps, 0 endpoints under 0, worst hold slack 6.27 ps
    TIMING REPORT shift slow: worst setup slack 192.00 ps, 0 endpoints under 0, worst hold slack 15.90 ps

The worst setup path is now ``m_pix_tready`` into ``u_out.tail[2]``
(+26.99 ps), and run 25's worst, ``s_pix_tvalid`` into the pixel input, has
+31.05 ps (+6.0 ps in run 25). The gain is not a result of the change, which
is far from those paths: the placement differs everywhere. It is a property
of this placement, not a margin that a later change keeps.

Sign-off
--------

Two sign-off runs were killed by the kernel for memory, after 33 and 65
minutes, with view builds, CI and own checks beside them. The third,
``signoff run signoff/dmu_rev3.toml --record``, took 58 minutes::

  FAIL  constrained  17 of 19 items passed
          fail crossings/func: pclk to clk: no bound on the paths to u_cdc.u_apb_up_sync.stage1$_DFF_P_/D
          fail crossings/shift: pclk to clk: no bound on the paths to u_cdc.u_apb_up_sync.stage1$_DFF_P_/D
  SIGNOFF FAIL dmu_rev3 (not signed off): 29 passed; failed: constrained; not applicable: antenna, levels, faults, record

Every other check passed: setup +27.5 ps at SS (+101.9 TT, +141.7 FF), hold
+5.97 ps at FF (+15.9 SS), 79.36 mW on the workload, 12,703.8 um2 of standard
cells, 3,194.9 and 2,130.1 Mpixel/s, latency 8, IR drop 0.30%, 0 router and
DRC violations, LVS, coverage 99.4% and 98.6%, mutants 100% and 100%, bench,
gate-level simulation, equivalence, crossings and frozen. Hold at the fast
corner stays under the 6 ps that earlier releases kept for the top level, as
run 26's +5.71 ps did.

The constraints cut ``presetn`` from ``clk`` with a false path, and
``constrained`` wants a bound on every crossing. With
``set_max_delay 3125 -ignore_clock_latency -from [get_ports presetn] -to
[get_clocks clk]`` in its place (the 2,500 ps input delay plus one period),
``signoff --only constrained,slack`` passed ``slack`` on this layout, but the
views then failed to build, because the timer's model gave ``presetn`` arcs on
both clocks::

  MODEL CHECK FAIL: presetn has arcs on clk, pclk

The model check and fold probe each port on one clock. The false path stays,
release 3.0 is not signed off, and the miss is listed in ``signoff/pending``.
The bound needs the model check to take a port on two clocks, and then a new
layout and views of the three releases.

Layout picture: ``runs/r29_rev3_layout.png`` (spare clusters).
