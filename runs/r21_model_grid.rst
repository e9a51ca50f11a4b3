Run 21: release 2.0.1 timing model grid and gate activity
=========================================================

Release 2.0's model check failed at the fast corner in ``func`` and ``shift``
(run 20). Every figure agreed with flat timing, but the check driver's rise
slew at ``apb_paddr[3]`` (BUFx2_ASAP7_75t_L, 7.3339 ps) matched, as written, a
point of that port's ``rise_constraint`` table. The point came from the block's
own port driver (BUFx4_ASAP7_75t_L, 7.3335 ps), which the fold always put on
its grid. Reading the slews of both grids showed that this was no single
coincidence. BUFx4 and BUFx2 of one flavour give nearly the same rising edge
into a lightly loaded pin, and the other grid cells cross BUFx2's slew curve
over the range of pin loads, so on release 2.0's grid some grid slew came
within 0.01 ps of the check slew at every corner. That release 1.x passes is
chance of the fifth decimal.

This run chose a new grid for release 2.0's models, rebuilt release 2.0's views
on the unchanged layout of the working build (commit af6708d), and ran the
model check and the new model grid check on them. It also added and ran the
gate activity check and the manifest check.

Grid choice
-----------

The slews of all 48 buffer and delay cells (BUFx2 to BUFx24, HB1 to HB4, L, R
and SL) were read at every input pin of release 2.0's models, at all three
corners and in both modes, and compared with BUFx2_L's at the pins that a
table reads (460 axes in ``func``, 470 in ``shift``). Only cells that stay on
one side of the check slew at every such pin were kept:

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - cell
     - side
     - nearest, any pin, corner and mode
     - fast corner, ``apb_paddr[3]`` rise / fall (ps)
   * - BUFx6f_ASAP7_75t_L
     - below
     - 1.18 ps, 22.6%
     - 4.50 / 4.32
   * - BUFx3_ASAP7_75t_SL
     - below
     - 0.55 ps, 11.5%
     - 5.72 / 5.42
   * - BUFx2_ASAP7_75t_L (check)
     -
     -
     - 7.33 / 6.79
   * - BUFx4_ASAP7_75t_L (own)
     - both
     - 0.000 ps
     - 7.33 / 7.36
   * - BUFx2_ASAP7_75t_R
     - above
     - 0.46 ps, 9.6%
     - 8.19 / 7.48
   * - HB1xp67_ASAP7_75t_SL
     - above
     - 2.34 ps, 34.8%
     - 14.42 / 12.70
   * - HB4xp67_ASAP7_75t_R
     - above
     - 10.09 ps, 207%
     - 23.63 / 22.11

The grid is the ideal edge and these five cells, in this order
(``flow/rev2.mk``). Release 1.x keeps its grid, so its views rebuild to the
same bytes. The own driver leaves the grid, so the second and third passes of
the check, with BUFx4 on the clock ports and on every input, now lie between
grid points as the last pass does.

Model check before and after
----------------------------

Before is release 2.0's views (run 20's clean build), after is release
2.0.1's views of this run. Each cell gives the worst model-minus-flat
difference of the four passes (ideal, BUFx4 on clocks, BUFx4 on inputs, BUFx2
on inputs) in ps, the shared table points and the verdict. No figure was out
of tolerance in any pass, before or after.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - mode, corner
     - release 2.0
     - release 2.0.1
   * - func slow
     - -0.0, -0.0, -0.0, -1.0; 0 shared; PASS
     - -0.0, +0.4, +1.3, -0.5; 0 shared; PASS
   * - func typical
     - -0.0, -0.0, -0.0, -0.7; 0 shared; PASS
     - -0.0, +0.2, +0.6, -0.3; 0 shared; PASS
   * - func fast
     - -0.0, -0.0, +0.0, -0.6; 2 shared; FAIL
     - -0.0, +0.2, +0.6, -0.1; 0 shared; PASS
   * - shift slow
     - -0.0, -0.0, -0.0, -1.0; 0 shared; PASS
     - -0.0, +0.4, +1.3, -0.6; 0 shared; PASS
   * - shift typical
     - -0.0, -0.0, -0.0, +1.0; 0 shared; PASS
     - -0.0, +0.2, +0.6, +0.6; 0 shared; PASS
   * - shift fast
     - +0.0, -0.0, +0.0, +1.3; 2 shared; FAIL
     - +0.0, +0.2, +0.6, +0.3; 0 shared; PASS

From ``build/dmu_rev2/checks/model_func_fast.log``, before and after::

    model_shared_points 2 (of 1332 tables)
    apb_paddr[3] rise_constraint: the check drivers' slew at apb_paddr[3] is a point of the table
    MODEL CHECK FAIL

    pass port drivers: 0 of 666 figures out, worst difference +0.6 ps
    pass check drivers: 0 of 666 figures out, worst difference -0.1 ps
    model_shared_points 0 (of 1332 tables)
    MODEL CHECK PASS

The BUFx4 passes gave up their exact fit: the worst is ``presetn`` hold at the
slow corner, 1.3 ps above flat timing. At most 0.3 ps of any BUFx4 figure is
on the optimistic side (``scan_in[1]`` setup in ``shift`` at the slow corner).
Against release 2.0's models the figures moved by up to 1.3 ps with BUFx4 and
1.1 ps with BUFx2, and not at all at the ideal edge.

Grid distance
-------------

``make rev2-model-grid`` reads the grid slews of the fold and the check
driver's slews of the model check, and fails where a grid slew lies within
0.4 ps of a check slew. On release 2.0's views it fails at every corner, and
on release 2.0.1's it passes:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - release 2.0: grid slews within 0.4 ps, nearest
     - release 2.0.1: nearest below / above
   * - slow
     - 373 and 377, 0.001 ps
     - 1.33 ps (14.3%) / 1.88 ps (19.8%)
   * - typical
     - 229 and 231, 0.001 ps
     - 0.83 ps (13.3%) / 0.91 ps (14.7%)
   * - fast
     - 266 and 269, 0.000 ps
     - 0.55 ps (11.5%) / 0.46 ps (9.6%)

Counts are for ``func`` and ``shift``, of 2,300 and 2,350 grid slews.

Layout and views
----------------

The working build's routed extraction ran again, since the fresh checkout
left the extraction script newer than the routed SPEF, and the new SPEF's date
line then ran the ECO stage again. The final database, DEF, GDS, netlist and three SPEF files equal release 2.0's
manifest. Of the views, the six Liberty files carry new tables. The abstract,
both SDC files and the clock-check report differ only in the header line,
which now names commit af6708d, and the rule-check report and spare map are
unchanged. The views took 6 minutes and the model check 10.

Gate activity
-------------

``make rev2-gate-activity`` ran the workload and both ``stalls`` runs of the
bench with a probe on the 33 new clock gates (``doc/plan.rst``, Release 2.0.1,
Gate activity)::

    workload      colbasis  share   6.20% to  13.51%, bound   6.70% to  19.48%
    workload      store     share   0.64% to  11.67%, bound  13.62% to  15.50%
    workload      fetch     share   2.55% to  94.44%, bound  94.94% to  94.94%
    workload      out       share   0.00% to  92.97%, bound  93.47% to  93.47%
    stalls_seed1  colbasis  share   0.00% to  66.71%, bound   0.50% to  67.64%
    stalls_seed2  out       share   3.07% to  18.19%, bound  55.42% to  55.42%
    GATE ACTIVITY PASS: 33 gates within their bounds in 3 runs, workload 70214 cycles, stalls_seed1 60347 cycles, stalls_seed2 59667 cycles

``make test-gate-activity`` forced one enable of each group high, and the
check failed on each and named the gate::

    u_colbasis.g_lane[1].g_bank[5].u_capture_gate: GATE ACTIVITY FAIL: 6 faults, gates: u_colbasis.g_lane[1].g_bank[5].u_capture_gate
    u_store.g_sram[2].u_capture_gate: GATE ACTIVITY FAIL: 3 faults, gates: u_store.g_sram[2].u_capture_gate
    u_fetch.g_slot[1].u_slot_gate: GATE ACTIVITY FAIL: 14 faults, gates: u_fetch.g_slot[1].u_slot_gate, u_store.g_sram[2].u_capture_gate, u_store.g_sram[3].u_capture_gate
    u_out.g_entry[3].u_entry_gate: GATE ACTIVITY FAIL: 10 faults, gates: u_out.g_entry[3].u_entry_gate
    TEST GATE ACTIVITY PASS: 4 stuck-high enables found

The forced fetch slot also fails the bench (a waiting beat is overwritten), so
that workload run stops early and two store gates are reported as never
opened as well. The forced FIFO entry fails the bench in both ``stalls`` runs.
The check reads the RTL. The bound of bank 0 in the ``stalls`` runs (67.6%
against 66.7%) and of a fetch slot in the workload (94.9% against 94.4%) leave
less than a point, since those enables open in nearly every ready cycle.

Manifests
---------

``make manifest-check`` compares each committed manifest with the files that
the build made. On the working build it failed for release 1.0's three final
SPEF files: its manifest held the sums of an extraction made before the
final extraction cleared the SPEF date line, and that build had never
extracted again. The clean build of run 20 gave the cleared files, whose sums
(``7f12b5b0...`` for all three, since one rule set serves every corner) are
now in ``handoff/MANIFEST``. Release 1.0's layout and views are unchanged. The
manifests of releases 1.1 to 1.3 and 2.0.1 match their builds.

Not run here
------------

The model check of releases 1.0 to 1.3 was not run again, since nothing in
their views changed. A whole clean ``make signoff`` of release 2.0.1 is run 22.
