Run 18: release 2.0's clock gates on release 1.3's flow
=======================================================

Release 2.0's RTL (commit a689381, four groups of enable registers behind 33
new clock gates) was laid out with the flow of release 1.x, unchanged, in a
scratch folder, to see what the gates alone give. Sign-off read the result
with ``--only power,slack,electrical`` (all passed), and run 17's scripts
split its power. The layout was not kept as a release.

Power and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - class (mW)
     - release 1.3
     - run 18
     - change
     - cells, run 18
   * - register clock pins
     - 22.51
     - 16.49
     - -6.03
     - 15,193
   * - clock tree
     - 12.22
     - 9.74
     - -2.47
     - 1,289
   * - combinational logic
     - 16.81
     - 17.16
     - +0.35
     - 51,936
   * - register data
     - 10.34
     - 10.45
     - +0.11
     - 15,193
   * - SRAMs
     - 11.15
     - 11.14
     - -0.01
     - 20
   * - setup, slew and port buffers
     - 7.32
     - 6.39
     - -0.93
     - 12,514
   * - hold buffers
     - 2.72
     - 3.32
     - +0.60
     - 19,970
   * - total
     - 83.07
     - 74.69
     - -8.38
     -

Standard cells came to 14,490.9 um2 (release 1.3: 14,778.6, spares
included, 144 um2 of them). The feedback gates and the logic around them
went from 13,427.3 to 12,925.7 um2, and the hold buffers rose from 1,206.8
to 1,565.2 um2. The clock gates saved 8.4 mW, more than run 17's 6.1 mW
estimate for the registers alone, because the leaf buffers below each gate
now toggle only when it opens (the tree's power fell by 2.5 mW).

By unit, the column-basis banks and the units with gated registers gave the
saving:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - unit (mW)
     - release 1.3
     - run 18
     - change
   * - ``u_mac``
     - 34.70
     - 34.05
     - -0.65
   * - ``u_colbasis``
     - 21.47
     - 16.40
     - -5.07
   * - ``u_interp``
     - 10.55
     - 10.52
     - -0.03
   * - ``u_coef``
     - 4.95
     - 5.10
     - +0.15
   * - ``u_store``
     - 3.80
     - 2.86
     - -0.94
   * - ``u_out``
     - 2.58
     - 1.44
     - -1.14
   * - ``u_fetch``
     - 2.33
     - 1.63
     - -0.70
   * - ``u_pix_in``
     - 1.48
     - 1.52
     - +0.04
   * - ``u_cdc``
     - 1.07
     - 1.02
     - -0.05
   * - ``u_apb``
     - 0.15
     - 0.14
     - -0.01

Clock tree and timing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``clk``, slow corner)
     - release 1.3
     - run 18
   * - insertion min / mean / max (ps)
     - 300.7 / 318.7 / 329.7
     - 372.7 / 381.8 / 401.9
   * - skew (ps)
     - 29.0
     - 29.2
   * - worst clock-path slew (ps, limit 50)
     - 45.1
     - 48.2

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - setup, release 1.3
     - hold, release 1.3
   * - func slow
     - +2.59
     - +30.25
     - +11.40
     - +30.74
   * - func typical
     - +129.62
     - +16.00
     - +135.10
     - +16.31
   * - func fast
     - +175.13
     - +10.22
     - +183.01
     - +10.18
   * - shift slow
     - +473.27
     - +30.25
     - +379.58
     - +30.74
   * - shift fast
     - +599.05
     - +10.22
     - +523.68
     - +10.18

The tree builder balanced the free branches to the gated ones, so every
register's clock arrives 63 ps later on average. Skew held, but the longer
paths carry more of the clock-path derate, which the hold repair met with
4,832 more buffers, and the worst setup slack fell to +2.6 ps. This is why
release 2.0 also changes the flow: hold repaired only on the routed wires,
timing without the placement setting's crosstalk terms behind the tree, and
chains ordered by leaf (run 19).

Not checked
-----------

The run read no DRC, LVS, equivalence or frozen checks, and made no views.
