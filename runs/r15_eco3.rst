Run 15: ECO 3, the LOADED interrupt in metal only
=================================================

ECO 3 adds ``IRQ_ENABLE`` bit 8, which enables ``STATUS.LOADED`` as an
interrupt source, to the routed database of release 1.2. The RTL change is
``eco/eco3_rtl.patch`` and the model and bench change ``eco/eco3_bench.patch``,
both on top of release 1.1's patches, which ``make eco3-sources`` applies to a
copy. The stage ``flow/back/eco3.tcl`` starts from a copy of release 1.2's
``final.odb`` in ``build/dmu_eco3``, wires eight spares of release 1.2 and
changes nothing but metal and vias. Releases 1.0 to 1.2 still rebuild byte
for byte.

What changed
------------

The patched RTL adds one register, ``irq_enable_loaded``, written with
``apb_pwdata[8]`` by a write of ``IRQ_ENABLE``, read back as its bit 8 and ORed
with ``LOADED`` into the next state of ``irq``. The stage finds the release nets
that it needs from the registers they feed, through the cells that synthesis
made of them, and stops where a cell is not of the master it expects:

* the hold term of ``IRQ_ENABLE`` (an OA21 of the address miss and the write
  strobe under the APB reset) and its complement, from the AO32 in front of
  ``u_apb.irq_enable[0]``;
* the setup phase under reset, from the AO32 in front of ``u_apb.apb_prdata[0]``;
* the APB reset from ``u_apb.apb_pready``'s D pin, ``LOADED`` from the QN of
  its synchronizer's second stage, and ``apb_pwdata[8]`` behind its port and
  hold buffers;
* the next states of ``u_apb.irq`` and ``u_apb.apb_prdata[8]``, which now go
  through a spare AO21 each.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - spare
     - function
     - distance to the logic it joins (um, Manhattan)
   * - ``spare_c061_flop0``
     - ``irq_enable_loaded``
     - leaf driver 3.6, its own logic 2.1
   * - ``spare_c061_inv``
     - true value of the bit
     - 1.5 to the select
   * - ``spare_c061_and2``
     - ``apb_pwdata[8]`` under reset
     - 11.4 from the port's buffer
   * - ``spare_c061_select``
     - load or hold (AO22)
     - 2.5 to 3.7 from the release's hold term
   * - ``spare_c061_nor2``
     - ``LOADED`` and the bit
     - 21.5 from the ``LOADED`` synchronizer
   * - ``spare_c061_andor``
     - OR onto the next state of ``irq``
     - 1.7 to ``u_apb.irq``, 1.9 from its old next-state gate
   * - ``spare_c025_nor2``
     - ``IRQ_ENABLE`` hit and the bit
     - 9.0 to 11.7 from the address-miss net's cells, 8.0 from the flop
   * - ``spare_c025_andor``
     - OR onto the next state of ``apb_prdata[8]``
     - 1.1 to the register, 3.4 from release 1.1's gate, 18.3 from the
       setup-phase gate

Cluster ``spare_c061`` is one of the four that the plan put at ``u_apb``'s
registers, and ``spare_c025`` is the grid cluster beside the read data
registers. Every path is on ``pclk``, with 5 ns, so the distances cost nothing
that matters (below).

The spare flop's clock pin left its tie net for ``clknet_leaf_24_pclk``, the
nearest ungated ``pclk`` leaf net with room (13 sinks before, 14 after, its
driver 3.6 um away). The leaf nearest the interrupt registers,
``clknet_leaf_5_pclk``, already drives 20, the tree's cluster size (review
finding L3). The flop's scan enable and scan input stay on the tie net, so it
joins no chain. A scan test therefore does not reach the terms that only it
feeds, the decision that the plan sets out for a used spare flop.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - source
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - sign-off ``frozen``, goals of 0
   * - base layers
     - unchanged
     - sign-off ``frozen`` (cells, places and fill equal release 1.2's)
   * - nets rerouted
     - 20
     - sign-off ``frozen``: 8 new nets, 9 release nets that gained or lost a
       pin, 2 tie nets and the clock leaf; the router reopened none
   * - used spares
     - 8 of 1,056
     - ``handoff/eco3/spare_map.csv``

The goal on ``nets_rerouted`` is 24, the 20 with a little room.

Timing
------

Worst slack from ``make eco3-timing``, each mode and corner in a session of its
own, is that of release 1.2 to the hundredth of a picosecond (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.2 and 1.3
     - hold, 1.2 and 1.3
   * - ``func``, slow
     - 11.41
     - 30.74
   * - ``func``, typical
     - 136.11
     - 16.31
   * - ``func``, fast
     - 182.97
     - 10.18
   * - ``shift``, slow
     - 377.49
     - 30.74
   * - ``shift``, typical
     - 470.83
     - 16.31
   * - ``shift``, fast
     - 522.67
     - 10.18

The paths into the three registers that ECO 3 changed (``make eco3-paths``),
at their D and SI pins:

.. list-table::
   :header-rows: 1

   * - group
     - setup, ``func`` slow
     - hold, ``func`` fast
     - hold, ``shift`` fast
   * - ``spare_c061_flop0``
     - +2036.6
     - +39.9
     - +39.9
   * - ``u_apb.irq``
     - +4445.5
     - +20.4
     - +20.4
   * - ``u_apb.apb_prdata[8]``
     - +1860.5
     - +21.3
     - +21.3

Setup and hold were met by the choice of spares and the routing alone, so no
spare buffer was needed.

Checks
------

Sign-off, ``signoff run signoff/dmu_eco3.toml --record`` on this layout::

    PASS  rebuilt      10 of 10 items passed
    PASS  bench        16 of 16 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  frozen       8 of 8 items passed, 284 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  rtl          7 of 7 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 796 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: power_mw=83.072 setup_slack_ns=0.01135 hold_slack_ns=0.010166
    SIGNOFF PASS dmu_eco3: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` compares the final netlist with the resynthesized patched RTL and
``rtl`` with the patched design. The bench passes all twelve runs on the
patched RTL, the eleven of release 1.1 among them, and ``loaded_irq`` fails on
release 1.1's RTL (200 errors, the first "IRQ_ENABLE reads 00000000, expected
00000100"). Coverage reads 99.6% of lines and 98.3% of branches, and the
mutants 30 of 30 and 20 of 20 control mutants. None of the drawn mutants fell
in the logic of bit 8, so the mutant figure says nothing about it, and the
bench's own cases carry that logic.

Own checks on the layout: ``RULE CHECK PASS`` (``clock_wire_beyond_pin_access
0``, ``shapes_near_reserved_tracks 0``, ``unpadded_cells 0`` of 28,963), the
abstract, model (6 of 6 modes and corners) and SRAM checks pass, and the clock
check reads ``pclk`` with 388 sinks, insertion 102.9 / 105.1 / 109.5 ps and
skew 6.5 ps at the slow corner, against 387 sinks, a largest insertion of
109.4 ps and the same skew in release 1.2. Scan shift passes on all 16 chains
(1,065 cycles), the VT check reads 18.4% SLVT of 103,395 cells, and reset-X
passes on the patched RTL. The floorplan and scan check first failed on this
layout and on release 1.2's, with "176 scan flops in no chain, such as
spare_c000_flop0". It now passes spare scan flops outside the chains when
their scan enable and scan input are tied low and counts them (176 here, the
used one among them), and it still fails on a copy of this DEF in which
``spare_c000_flop0``'s scan enable is left open.

The project's equivalence check pairs registers by name, and on the final
netlist it ended undecided after 555 s (exit 2), with the new register
without a partner. It passes (exit 0) on a copy of the netlist in which the
spare flop is named as the RTL register it holds
(``u_apb.irq_enable_loaded``), written by ``scripts/rename_instances.py``. The
copy differs from the netlist in that one name only. Sign-off's ``equiv``
needs no such copy.

DRC windows
-----------

The 129 windows that sign-off's DRC drew with its default seed hold none of
the eight used spares (``scripts/drc_windows.py``). A run of the DRC check
alone with ``--seed 1`` drew 129 other windows, which hold all eight (window
75 holds seven, window 95 the flop), and passed (3 of 3 items, 537 s). The
wiring around them was therefore checked by the deck once.

.. image:: r15_eco3_layout.png
   :width: 600
   :alt: release 1.3 layout with the spares by cluster and the eight used ones in red

Not checked
-----------

* The spare flop is outside the scan chains, so no scan test covers its
  terms, and the block has no capture mode in which that would show.
* Review finding L1's short ``irq`` pulse after a core reset is bounded by the
  bench at the register level only.
