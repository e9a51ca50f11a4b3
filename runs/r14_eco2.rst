Run 14: ECO 2, spare cells on the release 1.1 layout
====================================================

ECO 2 places spare cells into free sites of the routed release 1.1 database,
so that later fixes can be wired in metal alone. The function is release
1.1's. The stage ``flow/back/eco2.tcl`` starts from a copy of release 1.1's
``final.odb`` in ``build/dmu_eco2``, and ``make`` still rebuilds releases 1.0
and 1.1 byte for byte. The plan, the mix and the reasons for them are in the
design plan (Spare cells). This run is the layout of commit f6eed02.

What changed
------------

``scripts/spare_plan.py`` reads release 1.1's ``final.def`` and places 88
clusters, 60 at the centroids of the 30 um squares that hold 100 logic cells
or more and 28 at the control units' registers. It then chooses a free run of
sites for every spare, near its cluster's centre, with two free sites on each
side. The first try left that to the legalizer with fillers removed in a
window of 8 x 1.7 um around each centre. The free space there is mostly
gaps of one to four sites, so 237 spares went up to 71.5 um away. A second
try with one free site on each side failed the legalizer's padding check,
which adds the padding of a spare scan flop to that of a padded neighbour. With
two sites, the legalizer moved no spare from its planned site.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - master
     - count
     - area (um2)
     - use in the cluster
   * - SDFHx1
     - 176
     - 64.15
     - two register bits
   * - BUFx2
     - 176
     - 12.83
     - repeater or hold delay
   * - AO22x1
     - 88
     - 11.55
     - 2-to-1 select
   * - AND4x1, OR4x1
     - 88 each
     - 8.98 each
     - decode
   * - AO21x1, AND2x2, NAND2x1, NOR2x1
     - 88 each
     - 7.70 each
     - OR into a term, glue
   * - INVx1
     - 88
     - 3.85
     - polarity
   * - TIELOx1
     - 88
     - 3.85
     - ties the cluster's inputs
   * - all
     - 1,144
     - 144.98
     - 1,056 spares and 88 tie cells, 1.03% spares against 102,251 cells

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - source
   * - cells added
     - 1,144
     - sign-off ``frozen``, goal at most 1,144
   * - release cells moved, removed, resized
     - 0, 0, 0
     - sign-off ``frozen``
   * - fillers and decaps given way
     - 1,411
     - stage log; 2,610 put back as ``ECO2_FILLER_*``
   * - decap area, filler area
     - 14,270.1 to 14,081.7 um2, 1,424.2 to 1,467.7 um2
     - both DEFs; the fill lost the spares' 145.0 um2
   * - nets rerouted
     - 224
     - sign-off ``frozen``: the 88 new tie nets and 136 release nets
   * - spare to its cluster centre
     - mean 4.5 um, largest 20.2 um
     - ``spare_plan.txt``
   * - register to its nearest cluster centre
     - mean 10.5 um, largest 38.0 um (control units 4.5 to 6.3 um mean)
     - ``spare_plan.txt``

The router reopened 136 release nets. Their wires crossed the runs on M1 and
M2, where the spares' pins now stand, and it moved them off. The goals of
``signoff/dmu_eco2.toml`` bound the figures: exactly the 1,144 planned cells,
none moved or removed, and 240 nets rerouted (the 224 with a little room). The
stage is deterministic, so the bound holds on a rebuild.

Clock pins tied low were the open question of the plan. Sign-off's
``constrained`` check passes on this layout (19 of 19 items, 673 s, in a run
with ``--only frozen,goals,constrained,crossings,clocks``), so a register
whose clock pin is held by a tie cell is neither unclocked nor an
unconstrained endpoint for it. ``frozen`` counts the 176 spare flops as
changes of both ``logic`` and ``clock_tree``, which the ``except`` list
allows.

Timing, power and rules
-----------------------

Worst slack from ``make eco2-timing`` and ``make eco1-timing``, each mode and
corner in a session of its own (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.1
     - setup, release 1.2
     - hold, release 1.1
     - hold, release 1.2
   * - ``func``, slow
     - 11.40
     - 11.41
     - 30.74
     - 30.74
   * - ``func``, typical
     - 136.27
     - 136.11
     - 16.31
     - 16.31
   * - ``func``, fast
     - 184.26
     - 182.97
     - 10.18
     - 10.18
   * - ``shift``, slow
     - 377.49
     - 377.49
     - 30.74
     - 30.74
   * - ``shift``, typical
     - 470.84
     - 470.83
     - 16.31
     - 16.31
   * - ``shift``, fast
     - 522.67
     - 522.67
     - 10.18
     - 10.18

Sign-off's power is 83.072 mW against release 1.1's 83.066 mW, and its
leakage 2.8389 mW against 2.8375 mW (both releases as run 16 judged them).
The spares draw leakage only, 1.4 uW by sign-off's per-instance table, since
every input is constant. IR drop reads 0.30%, as before.

Sign-off, ``signoff run signoff/dmu_eco2.toml --record``::

    PASS  rebuilt      10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
            note: logic: frozen.except allows 176 changes
            note: clock_tree: frozen.except allows 176 changes
    PASS  slack        36 of 36 items passed, 245 s
    PASS  constrained  19 of 19 items passed
    PASS  drc          3 of 3 items passed, 821 s
            note: the deck ran on 129 of the die's 644 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    figures: power_mw=83.072 setup_slack_ns=0.01135 hold_slack_ns=0.010166
    SIGNOFF PASS dmu_eco2: 30 passed; not applicable: antenna, levels, faults, record

The rule check reads ``clock_wire_beyond_pin_access 0``,
``shapes_near_reserved_tracks 0`` and ``unpadded_cells 0 (of 28963 padded
cells)``, the 176 spare scan flops among them. ``make eco2-layout-check``
passes, and the equivalence check proves the final netlist equal to release
1.1's patched RTL (exit 0) once it is given the register hints of that RTL's
synthesis. Without them it ended undecided after 431 s (exit 2).

Own checks on the layout (``make eco2-own-checks``): the abstract, model (6 of
6), SRAM, scan shift (16 chains, 1,065 cycles), VT (18.4% SLVT of 103,395
cells) and reset-X checks pass, and the clock check reads the figures of
release 1.1 (``clk`` skew 29.0 ps and ``pclk`` 6.5 ps at the slow corner). The
floorplan and scan check failed with "176 scan flops in no chain, such as
spare_c000_flop0", since it took every scan flop for a chain member. It was
taught the spares in run 15 (see there), and passes on this layout since.

DRC windows
-----------

``scripts/drc_windows.py`` reads the windows that sign-off's DRC drew and
finds the spares inside them. The 129 windows hold 425 of the 1,144 spare
cells, 25 of the 88 clusters whole and 18 in part. The other 45 clusters were
not checked by the deck.

.. image:: r14_eco2_layout.png
   :width: 600
   :alt: release 1.2 layout with the spare cells coloured by cluster

Not checked
-----------

* The DRC deck did not see 719 of the spares (above).
* No fix has used a spare yet, so the distances of the plan are estimates
  from the kit's wire figures.
