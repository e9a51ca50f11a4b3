Run 24: release 3.0's RTL, trials to placement and routing
==========================================================

Release 3.0's RTL started as release 2.0.1's, and each trial below changed it
by what the last reading showed, then synthesized, placed and timed it at the
slow corner with release 3.0's constraints. The flow is ``flow/rev3.mk`` with
release 2.0's stage settings (``make rev3-place``, ``placed-reading``,
``placed-tree-reading``; ``make rev3`` and ``final-reading`` for the routed
trials). Every trial passed the lockstep check of all 12 bench tests against
release 2.0.1's RTL, and from trial 3 on the unit lockstep of the MAC and the
interpolator (200,000 random cycles each, extreme operands included).

Two placed readings are given. The first times the placement as the placement
stage does, with the crosstalk terms of the sign-off aim; the second as the
tree stage does, without them. Both use ideal clocks.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - registers
     - utilization
     - placed (ps, endpoints)
     - placed, tree timing
   * - 0
     - release 2.0.1's RTL
     - 15,193
     - 66.34%
     - -179.2, 3,015
     -
   * - 2
     - pixel input, counters, bracket a stage early
     - 15,241
     - 66.28%
     - -102.6, 2,611
     - -77.5, 991
   * - 3
     - MAC rows to two in stage 3, four blend rows
     - 11,887
     -
     - -165.5, 2,209
     -
   * - 4
     - MAC rows to five in stage 3, width compares
     - 13,687
     -
     - -94.6, 2,017
     - -68.9, 792
   * - 5
     - fraction products as rows, MAC stage 4 to two rows
     - 14,281
     -
     - -160.9, 3,007
     - -97.1, 1,493
   * - 6
     - configuration compares
     - 14,287
     - 65.33%
     - -99.0, 1,785
     - -59.5, 604
   * - 8
     - MAC constant row in stage 4, one span subtract
     - 14,287
     -
     - -125.7, 1,867
     - -70.3, 772
   * - 9
     - MAC rows to seven in stage 3
     - 15,487
     - 65.94%
     - -81.9, 1,601
     - -46.3, 127
   * - 10
     - MAC registers only where rows can be nonzero
     - 15,187
     - 65.56%
     - -126.6, 1,307
     - -38.1, 87
   * - 11
     - carry shapes by two bits, line decision, counter successor, one
       more fraction level
     - 14,547
     - 65.00%
     -
     -

Routed trials, with release 2.0's stage settings, read at the slow corner after
the routed ECO:

.. list-table::
   :header-rows: 1

   * - trial
     - routed, before the ECO (ps)
     - after the ECO, estimate (ps)
     - final (ps, endpoints)
     - failing groups
   * - 0
     - -84.9
     - -78.3
     - -77.4, 684
     - 9
   * - 9
     - -2.8
     - -48.6
     - -49.0, 18
     - ``s_fetch_*`` -49.0, fraction stage 5 -7.4, ``s_pix_tuser`` -2.1
   * - 10
     - -45.0
     - -19.4
     - -12.4, 43
     - ``s_pix_*`` -12.4, a counter replica to an SRAM address -12.3,
       ``s_fetch_*`` -0.4

In trial 9 the routed layout was within 3 ps before the ECO, and the ECO's hold
passes padded the fetch inputs well past their need (76.5 ps at the fast corner
on ``s_fetch_tdata[10]``, which needed 39.8 ps), which took setup to -49.0 ps.

What failed
-----------

Trial 3 reduced the MAC's 33 rows to two in stage 3. Eight levels of 3:2
compressors map to the kit's full adder, which takes 50 to 90 ps a level at the
slow corner, and stage 3 read -160 ps. Five levels (trial 4) and then four
(trial 9), with the rest in stage 4, brought the MAC groups to within 10 ps.

The placed figures jump by up to 60 ps between trials that leave a group's
logic alone (trials 4 and 5 on the MAC's stage 3). The placement's repair
stops early once it takes the target to be out of reach (RSZ-9960), and then
leaves RVT cells of the smallest size on the worst paths. The tree-timing
reading and the routed layout are the steadier guide.

Trial 9's netlist held 1,020 MAC registers whose input is a constant, bits of
the carry-save rows that no input reaches. Trial 10 left out the registers
that the rows' shapes hold at zero, and trial 11 counted a carry only where two
bits of its column can be nonzero, which left none of the MAC's constant
registers.

The design review of release 3.0 found two small groups that the plan had not
covered, on trial 9's routed layout: the fraction products' stage 5 (-7.4 ps)
and the line decision on the pixel port (-2.1 ps). Trial 11 takes both. The
review's third group, the fetch inputs at -49.0 ps, is the ECO's padding, which
the flow must fix.
