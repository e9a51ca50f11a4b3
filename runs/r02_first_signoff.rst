Run 2: first full sign-off of the routed layout
===============================================

The design at five planes went through the whole flow (``make final views``)
and then the full sign-off command, in both modes at the slow, typical and fast
corners. The layout came from commit 0e803f0. It reached GDS with no router
violation, and 22 checks passed.

.. image:: r02_layout.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 73,939
   * - placed cells (no fill, decap or taps)
     - 99,412
   * - die
     - 274.212 x 228.960 um
   * - setup slack, func, SS / TT / FF
     - +6.2 / +96.6 / +139.6 ps
   * - hold slack, func, SS / TT / FF
     - +30.1 / +17.1 / +10.6 ps
   * - hold slack, shift, SS / TT / FF
     - -2.8 / -3.7 / -4.2 ps
   * - clock skew in ``clk``, clock slew
     - 23.6 ps, 27.5 ps
   * - power at the workload, static drop
     - 80.4 mW, 0.42%
   * - bench throughput, latency
     - 2801.1 Mpixel/s, 8 cycles
   * - lines and branches covered, mutants caught
     - 99.5%, 98.3%, 90% (95% in control logic)

Lines of the report that failed::

    FAIL  structure    fail unread_input: 20 unread inputs not listed ...
    FAIL  crossings    fail unlisted/func: 315 crossings with no [[crossing]] entry ...
    FAIL  electrical   fail slew/func/SS: 22 pins over; worst u_colbasis.s2_basis0[87]$_DFF_P_/SE 0.4587 ns (at most 0.32)
                       fail port_buffers: 57 ports meet logic with no buffer or pad between ...
    FAIL  slack        fail hold/shift/SS: -0.002752 ns, scan_in[3] to u_mac.s3_high[735]$_DFF_P_/SI
    FAIL  gatesim      fail synth/test=stalls,seed=1: fails from seed1, seed2, ones ...
    FAIL  drc          fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...'
    ERROR record       no runs/signoff.csv yet

Diagnosis and fixes:

* The unread inputs are the spare bits of each input pixel and ``apb_pwdata``
  above bit 15, which the specification ignores. They are listed under
  ``[[allow]]`` with that reason. The crossings are listed by scheme: four-phase
  levels, flags and the Gray count as synchronizers, the held transfer register
  and clear mask as qualified data. Both checks then passed on the same layout.
* The ``scan_en`` net reached its scan flops without a tree that meets the
  Liberty slew limit, and hold in shift mode was never repaired because the
  flow repaired hold in ``func`` only. Ports had no buffer because placement
  aimed at the sign-off timing, which leaves ports unbuffered. These are flow
  fixes for the next run.
* The stalls run from a random start counted beats that left while
  ``m_pix_tvalid`` still held its random power-up value, before the reset had
  acted. The bench was at fault, not the design.
* The three DRC markers sit on the first via layer at cell pins. Their cause is
  being traced in the router's via choice.

Not checked in this run: the DRC deck looks at a sample of windows only, and
the SRAMs have typical timing only, so their paths are estimates with a 10%
derate.
