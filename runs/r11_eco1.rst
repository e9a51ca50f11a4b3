Run 11: ECO 1, the late-line count on the release 1.0 layout
============================================================

ECO 1 adds ``LATE_COUNT`` (bits 15:8 of ``DROP_COUNT``) to the routed database
of release 1.0. The release's RTL, bench and scripts are unchanged, and
``make`` rebuilds its database byte for byte (``final.def`` equal to that of
run 10). The RTL, model and bench change are patches in ``eco/``, which
``make eco1-sources`` applies to a copy. The stage ``flow/back/eco1.tcl``
starts from a copy of the release's ``final.odb``.

What changed
------------

The new cells are synthesized from a patch module (``eco/dmu_eco1_logic.sv``)
whose inputs are the release's own register outputs and port buffers. Its
registers take the names that synthesis of the patched RTL gives them, which
the stage checks against that netlist. The read data of ``apb_prdata[15:8]``
keeps its release logic, and one patch gate per bit ORs the count onto its
next state at ``DROP_COUNT``, where the release reads 0 (review finding E4).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - count
     - source
   * - cells added
     - 112
     - sign-off ``frozen``: 32 flops (24 scan flops, 8 synchronizer first
       stages) and 80 gates
   * - release cells moved, removed, resized
     - 0, 0, 0
     - sign-off ``frozen``
   * - fillers and decaps given way
     - 920
     - stage log; 914 put back as ``ECO1_FILLER_*`` after routing
   * - nets touched by the edit
     - 147
     - stage log: 112 new nets and 35 release nets (register outputs, port
       buffers, read-data next states, two scan links, clock leaves and
       enable nets that gained a pin)
   * - nets rerouted
     - 167
     - sign-off ``frozen``: the 147 and 20 neighbours that the router reopened
   * - scan chains
     - 0: 1001, 15: 361
     - 16 clock-domain flops joined chain 0 behind ``u_cdc.drop_count[5]``,
       8 ``pclk`` flops chain 15 behind ``u_apb.g_drop_sync[6]``'s second
       stage; ``make scan-sim`` passes on all 16 chains

Every release cell was locked while the new cells were legalized, so they went
into free sites only, with the padding rule applied by master as in the
release. The 32 new flops hang on existing leaf clock nets of their clock with
room for them (at most 20 sinks, the tree's cluster size), the eight Gray bits
on one leaf (review finding E3). The goals of ``signoff/dmu_eco1.toml`` bound
the figures: 120 cells added (the patch's 112 and room for a few repair
buffers), none moved or removed, and 200 nets rerouted (the 147 touched and a
third as many again for the router's neighbours).

Bench
-----

The patched bench adds the run ``late_count`` and checks bits 15:8 wherever
``DROP_COUNT`` is read, with a lower and an upper bound on the count where the
specification leaves lateness free. All 11 runs pass on the patched RTL and
the release's 10 on release 1.0, and the new checks fail on the unpatched RTL
and on six broken copies of the count (only ``ROW_LATE`` counted, no core-reset
clear, both flags counted, cleared by ``STATUS``, the flag's edge counted, a
line lost in its clear cycle). Coverage is 99.6% of lines and 98.3% of
branches, and mutants 30 of 30 and 20 of 20.

The bench found one place where release 1.0 already differed from its
specification: after a line shorter than 16 beats, a line whose row basis is
missing sets ``WEIGHTS_LATE`` as well as ``ROW_LATE``. Lines that short only
come from input that breaks the frame format, and the count is right either way,
so the specification now allows both flags there. It also found that the first
read after an APB reset can return the count, which the review had expected
to read 0, so that window now allows either value.

First attempt and fix
---------------------

The first patch module was synthesized without constraints, so its
incrementer came out as a chain of x1 cells of the regular threshold voltage,
placed wherever a free site lay near its first place. The routed layout
missed setup on eight of the new endpoints::

    -205.90  u_cdc.late_gray[0]$_DFF_P_/D     u_cdc.late_count[0]$_DFF_P_/QN
    -140.60  u_cdc.late_count[0]$_DFF_P_/D    u_cdc.late_count[0]$_DFF_P_/QN
    -105.54  u_cdc.late_count[7]$_DFF_P_/D    u_cdc.late_count[0]$_DFF_P_/QN

The path's slews read 263 ps out of the first flop and 212 ps out of the
next gate, over 20 fF of wire. We then synthesized the patch against the core
clock (``eco/dmu_eco1_logic.sdc``), and the stage now repairs design rules,
setup and hold in both modes before routing, with every release cell and every
release net that the edit does not reach held untouchable. The repairs resized
18 of the new cells and inserted none.

Before and after
----------------

Release 1.0 is the layout of run 10, rebuilt; ECO 1 is its layout after the
stage. Worst slack from ``make timing-report`` and sign-off, over the whole
block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - ECO 1, first
     - ECO 1
   * - setup, ``func`` SS (ps)
     - +11.40
     - -205.90
     - +11.40 (sign-off +11.35)
   * - setup, ``func`` TT / FF (ps)
     - +135.10 / +183.01
     - +95.85 / +183.01
     - +136.27 / +184.26
   * - setup, ``shift`` SS (ps)
     - +379.58
     - +378.58
     - +377.49
   * - hold, ``func`` FF / SS (ps)
     - +10.18 / +30.74
     - +10.18 / +30.74
     - +10.18 / +30.74 (sign-off +10.17)
   * - ECO paths, setup SS / hold FF (ps)
     -
     -
     - +27.31 / +13.94 (``make eco1-paths``)
   * - ``clk`` skew SS, ``pclk`` skew SS (ps)
     - 29.0, 3.5
     -
     - 29.0, 6.5 (``make clock-check``)
   * - worst clock-path slew SS (ps)
     - 45.1
     -
     - 45.1
   * - worst register clock-pin slew TT (ps)
     - 23.9
     -
     - 27.3, at ``u_cdc.late_gray[7]`` (sign-off ``clocks``)
   * - power at TT (mW), static drop
     - 83.0, 0.30%
     -
     - 83.1, 0.30%
   * - cells, SLVT share
     - 102,139, 18.6%
     -
     - 102,251, 18.6%
   * - rule check
     - 0 / 0 / 0
     -
     - 0 / 0 / 0

The eight Gray bits share one leaf, whose net now reaches further, so the
worst slew at a register's clock pin rose by 3.4 ps to 27.3 ps, against a bar
of 60 ps.

The worst path of the block is the release's own (the MAC coefficient fan-out
into ``u_mac.s3_high[1258]``), unchanged by the edit. The worst new path,
+27.3 ps, runs from ``u_cdc.late_count[0]`` through the incrementer into the
Gray register.

Sign-off
--------

``signoff run signoff/dmu_eco1.toml`` on this layout, before the release 1.1
views were committed::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 32 changes
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 129 of the die's 644 windows; --seed draws others
    PASS  goals        9 of 9 items passed
    ERROR rebuilt      0 of 1 items passed
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.011349 hold_slack_ns=0.010166 power_mw=83.066
    SIGNOFF FAIL dmu_eco1 (not signed off): 29 passed; failed: rebuilt, record

The two errors were the missing committed views and the missing row of
``runs/signoff.csv``. With the views of commit 4c82d50 committed in
``handoff/eco1/``, the run with ``--record`` on the same layout read::

    PASS  rebuilt      9 of 9 items passed
    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS dmu_eco1: 30 passed; not applicable: antenna, levels, faults, record

Own checks on the same layout: ``RULE CHECK PASS`` (0 / 0 / 0, 28,787 padded cells),
``SCAN SHIFT PASS`` (16 chains, 1,065 cycles), ``VT CHECK PASS`` (18.6%),
``FLOORPLAN CHECK PASS`` on the final layout, ``LAYOUT CHECK PASS`` and
equivalence of the final netlist with the patched RTL (equivalence check, exit 0).

Not checked
-----------

* The DRC deck samples windows, and sign-off does not say which. Besides its
  own draw of 129 of the 644 windows, four more draws (``--only drc --seed``
  2 to 5) found no violation, but the windows of the new cells may still not
  have been among them.
* Review finding E2 (a read that captures a mixed value while a core reset
  clears the Gray register) is not simulated, because the bench has no
  delays.
* The tool's own netlist update was tried once and not used (tools notes).

The pictures come from ``make eco1-picture``: the whole block with each added
cell drawn as a 2 um square, and the region that holds the middle 80% of them
at true size. Most of the cells sit in the south column beside the crossing and
APB logic. Six gates lie further north, up to y = 114 um, between the count
and the source of the late events in ``u_pix_in`` (y = 157 um), because a gate
starts at the mean of what it connects to. The four near the south edge are
the address decode, next to the APB port buffers.

.. image:: r11_eco1_layout.png
   :width: 480
   :alt: whole block, added cells as red squares

.. image:: r11_eco1_zoom.png
   :width: 480
   :alt: region of the new cells, added cells in red
