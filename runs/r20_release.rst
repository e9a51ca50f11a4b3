Run 20: release 2.0
===================

Release 2.0 is commit 9ca1608 (tag ``v2.0``), whose design, flow and views
are those of commit 48cb6c6. A clean checkout of 48cb6c6 ran ``make signoff
SIGNOFF_ARGS=--release`` with an empty ``HOME``. It rebuilt all five releases
from the repository in 132 minutes (115 after release 1.0's layout and views)
and read SIGNOFF PASS for releases 1.0 to 1.3, but release
2.0's sign-off failed its design, bench, coverage, mutant, gate simulation,
power, drop and goal checks on one cause: the bench sources of release 2.0
(the locked bench with its two patches, in ``build/dmu_rev2/src``) were never
built, since only CI's first step and the working build had made them. Every
other check of release 2.0 passed there, frozen, DRC, LVS, slack, clocks and
electrical among them. Commit 9ca1608 adds ``rev2-sources`` to ``make
signoff``, and in the same clean build, updated to 9ca1608 (no input of the
layouts or views changed), ``make rev2-sources`` and ``signoff run
signoff/dmu_rev2.toml --release`` then read SIGNOFF PASS, with every check
passed, in 14 minutes. A second whole
``make signoff`` did not fit the session.

The final DEF, database, GDS and netlist of releases 1.0 to 1.3 rebuilt to
the same bytes as their committed manifests, and release 2.0's views and
manifest from the clean checkout equal the committed ones. CI (``.ci/run``,
four lanes, 34 steps) passed on a clean clone of 48cb6c6 with an empty
``HOME`` in 26 minutes 28 seconds, beside the ``make signoff``.

Sign-off
--------

From the sign-off logs of the clean build::

    SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dmu_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_eco3: 31 passed; not applicable: antenna, levels, faults
    make signoff: 115 minutes after release 1.0's layout and views, exit 1

    PASS  rebuilt      13 of 13 items passed
    PASS  frozen       (ports, pins, pin order, outline of release 1.3)
    PASS  goals        7 of 7 items passed
    figures: power_mw=72.749 cell_area_um2=13051 setup_slack_ns=0.041141 hold_slack_ns=0.010394
    SIGNOFF PASS dmu_rev2: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - setup, release 1.3
     - hold, release 1.3
   * - func SS
     - +41.1
     - +30.3
     - +11.35
     - +30.7
   * - func TT
     - +138.1
     - +15.9
     - +135.4
     - +16.3
   * - func FF
     - +188.9
     - +10.4
     - +183.1
     - +10.2
   * - shift SS
     - +477.7
     - +30.3
     - +379.6
     - +30.7
   * - shift FF
     - +600.3
     - +10.4
     - +523.7
     - +10.2

Setup is read by sign-off, shift setup by the flow's own report of the same
layout. The hold cells fell from 15,138 (1,206.8 um2) to 2,225 (142.6 um2),
the logic cells with spares from 103,395 placed cells to 82,439, and the
standard cells from 14,778.6 to 13,051.2 um2.

Power by class
--------------

Sign-off's per-instance power of release 2.0 (``make power-classes
POWER_CONFIG=build/signoff/dmu_rev2``), against release 1.3's of run 17:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 14 14

   * - class
     - cells
     - um2
     - mW
     - release 1.3 (mW)
     - change (mW)
   * - register clock pins
     - 15,193
     - (in data)
     - 16.98
     - 22.51
     - -5.53
   * - combinational logic
     - 51,315
     - 6,089.6
     - 17.37
     - 16.81
     - +0.56
   * - SRAMs
     - 20
     - macros
     - 11.12
     - 11.15
     - -0.03
   * - register data
     - 15,193
     - 5,623.2
     - 10.72
     - 10.34
     - +0.38
   * - clock tree
     - 1,464
     - 250.4
     - 10.36
     - 12.22
     - -1.86
   * - setup, slew and port buffers
     - 10,966
     - 802.3
     - 6.03
     - 7.32
     - -1.29
   * - hold cells
     - 2,225
     - 142.6
     - 0.17
     - 2.72
     - -2.55
   * - scan, spare and tie cells
     - 1,276
     - 143.1
     - 0.00
     - 0.00
     - 0.00
   * - total
     - 82,459
     - 13,051.2 (standard cells)
     - 72.75
     - 83.07
     - -10.32

Leakage is 2.80 mW (2.84 in release 1.3). The register data and the logic
draw a little more, since a gated register's data input still follows its
source in every cycle and the removed feedback gates no longer held it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - unit
     - cells
     - um2
     - mW
     - release 1.3 (mW)
   * - ``u_mac``
     - 37,685
     - 5,611.6
     - 33.71
     - 34.70
   * - ``u_colbasis`` (16 SRAMs)
     - 9,985
     - 24,258.6
     - 15.60
     - 21.47
   * - ``u_interp``
     - 11,957
     - 1,835.7
     - 10.41
     - 10.55
   * - ``u_coef``
     - 10,319
     - 1,718.9
     - 4.95
     - 4.95
   * - ``u_store`` (4 SRAMs)
     - 2,933
     - 6,082.6
     - 2.57
     - 3.80
   * - ``u_fetch``
     - 2,807
     - 475.9
     - 1.49
     - 2.33
   * - ``u_pix_in``
     - 1,317
     - 200.0
     - 1.41
     - 1.48
   * - ``u_out``
     - 1,839
     - 380.1
     - 1.30
     - 2.58
   * - ``u_cdc``
     - 1,233
     - 211.6
     - 1.15
     - 1.07
   * - ``u_apb``
     - 1,343
     - 234.5
     - 0.15
     - 0.15

Own checks
----------

Every own check of the five layouts ran in ``make signoff``'s checks lane.
Releases 1.0 to 1.3 pass all of them. Release 2.0 passes the rule check
(0 / 0 / 0), the abstract, SRAM, scan shift (16 chains, 1,051 cycles), reset
X, threshold voltage (SLVT on 21.2% of 82,439 cells), floorplan and scan
(utilization 65.54% of the frozen core, ceiling 66.5%) and clock checks, and
the model check at the slow and typical corners. The model check fails at
the fast corner in both modes::

    pass ideal slews: 0 of 666 figures out, worst difference -0.0 ps
    pass clock drivers: 0 of 666 figures out, worst difference -0.0 ps
    pass port drivers: 0 of 666 figures out, worst difference +0.0 ps
    pass check drivers: 0 of 666 figures out, worst difference -0.6 ps
    model_shared_points 2 (of 1332 tables)
    apb_paddr[3] rise_constraint: the check drivers' slew at apb_paddr[3] is a point of the table
    MODEL CHECK FAIL

Every figure agrees with flat timing, but the check driver's slew at
``apb_paddr[3]`` at the fast corner equals, as written, a point of that
port's setup table, so the last pass would only repeat a point that the fold
was fitted to. The check
fails by its own rule, and the miss stands. A grid of drivers for release
2.0 that keeps off the check slews mends it, but changes release 2.0's views,
so it needs a release run of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - clock check, ``clk``
     - insertion min (ps)
     - mean
     - max
     - skew (ps)
     - worst slew (ps)
   * - slow corner
     - 350.6
     - 363.0
     - 381.2
     - 30.7
     - 45.3
   * - typical corner
     - 259.5
     - 269.4
     - 288.3
     - 28.9
     - 38.4
   * - fast corner
     - 207.4
     - 215.9
     - 235.2
     - 27.8
     - 35.8

Clock gates
-----------

.. image:: r20_gates.png
   :width: 600

The 33 gates sit 8.5 um from the centroid of their own registers on average
and 36.4 um at most (``make rev2-gate-picture``). The column-basis banks spread
their capture registers along the SRAM channels, up to 176 um from their gate,
and the tree buffers the branch below each gate.

Not checked
-----------

* No capture mode is constrained and no test patterns exist. The latest
  arrival of ``scan_en`` at a clock gate's test enable is 2,068.2 ps at the
  slow corner (``u_colbasis.g_lane[1].g_bank[1].u_sram.u_clock_gate``),
  against the 10 ns shift period (``make scan-enable-arrival``; release 1.3:
  1,668.6 ps at 22 gates).
* The locked bench cannot see a stuck-high enable of the column-basis or the
  store capture gates (design review, F2), and only its two ``stalls`` runs
  reach the output FIFO's entry gates (F3).
* ``make rev2-equivalence-r13`` proves release 2.0's netlist equal to release
  1.3's RTL (EQUIVALENT, 150 s on four threads). Against release 1.1's RTL,
  which lacks ``IRQ_ENABLE`` bit 8, the same job did not pass, but ended
  undecided after 1,800 s rather than with a counterexample.
* DRC is sign-off's sampled windows, as for every release.
