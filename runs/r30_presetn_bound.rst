Run 30: the presetn crossing bounded; releases 1.4, 2.0.2 and 3.0 signed off on the working build
=====================================================================================================

Runs 28 and 29 left the three mended releases without sign-off: the
constraints cut ``presetn`` from ``clk`` with a false path, which leaves the
crossing into the core's synchronizer unbounded (sign-off ``constrained``),
and a maximum delay in its place gave the timing models arcs on both clocks,
which the model check refuses. This run bounds the crossing, keeps the bound
out of the models, lays release 3.0 out again, and signs off all three.

Constraints and models (commit fe9f1ee)
---------------------------------------

``eco/eco4_constraints/dmu_ports.sdc`` and ``rev3/constraints/dmu_ports.sdc``
bound the path from the port into the synchronizer's first register::

  set_max_delay 3214 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]   (1.4, 2.0.2)
  set_max_delay 3125 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]   (3.0)

that is the 2,500 ps ``pclk`` input delay plus one core period. Hold between
the clocks stays cut by the clock constraints.

A Liberty arc relates a port to one clock edge, and cannot carry a bound that
ignores clock latency. On run 29's layout, func at SS, the timer's model with
the bound had ``presetn`` setup and hold arcs on ``clk`` as well as ``pclk``,
and the model check's first step failed on it::

  MODEL CHECK FAIL: presetn has arcs on clk, pclk

A release now lists such paths in ``dmu_models.sdc`` beside its mode
constraints (``set_false_path -from [get_ports presetn] -to [get_clocks
clk]`` for the three). ``flow/back/views.tcl`` writes the hand-off
constraints first, which keep the bound, then reads the file and writes the
models; ``scripts/model_timing.tcl`` reads it on both sides of the model
check and fold. With it, the same model has ``presetn`` arcs on ``pclk``
alone and the first step passes; the flat side's ``presetn`` setup figure is
20.8 ps, where the bound would have made it about 1,900 ps. The earlier
releases have no such file, and their rebuilt views differ from the committed
ones in the first line only.

Release 1.4 and 2.0.2 layouts
-----------------------------

The ECO 4 stage ran again on both with the new constraints (``make eco4``,
``make rev2-eco4``, four threads, about two minutes each). The final DEF, GDS, ODB,
netlist and SPEF of both equal run 28's manifest entries. Their timing models
equal run 28's but for the first line; their hand-off constraints differ in
the ``presetn`` line.

Release 3.0 layout
------------------

Stage stamps. The constraint change reran release 3.0's synthesis,
floorplan and placement, but not its tree, route, ECO and final stages:
``flow/back.mk`` reads their stamps before ``flow/rev3.mk`` sets the
constraints folder, so they hashed the base ``constraints/`` (commit
cd2b27c names ``rev3/constraints/`` for them). Rebuilt from the scan stage
with the stamps mended, the final DEF came out the same to the byte
(``e36f0354``).

Sign-off of that layout read SIGNOFF FAIL on ``slack`` alone, with
``constrained`` now passed in both modes::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.001565 ns (at least 0), s_pix_tvalid to u_pix_in.pos_next_line[1]$_DFFE_PP_/D; 1 of 31676 endpoints miss

The placement differs from run 29's everywhere, as a change of constraints
makes it; run 29's +27.5 ps was that placement's, as its record says. The
ECO stage's log shows the cause: routed setup -2.7 ps at 14 endpoints, all
from ``s_pix_tvalid`` into ``u_pix_in``, and its repair, which sizes cells and
keeps buffers, stopped after ten resizes at -2.2 ps. The worst path
(flow timer, SS)::

  s_pix_tvalid (in)                    620.2
  rebuffer14144/Y (BUFx2_ASAP7_75t_SL)  645.5   port buffer
  rebuffer14145/Y (BUFx6f_ASAP7_75t_SL) 665.4
  remap20446/Y (AND2x4_ASAP7_75t_SL)    695.6   5 loads
  _112535_/Y (AND2x4_ASAP7_75t_SL)      725.5
  rebuffer17743/Y (INVx8_ASAP7_75t_SL)  739.9   repair's inverter, one load
  _112536_/Y (INVx8_ASAP7_75t_SL)       751.4   the netlist's inverter
  rebuffer19534/Y (BUFx12f_ASAP7_75t_SL) 778.3
  remap21178/Y (AO211x2_ASAP7_75t_SL)   806.9
  rebuffer11327/Y (BUFx6f_ASAP7_75t_SL) 830.7   12 loads
  _117070_/Y (AO331x1_ASAP7_75t_SL)     867.3
  required                              865.1   slack -2.38 ps

The two inverters take 25.9 ps and only restore the polarity. The capture
registers keep 88 to 115 ps of setup on their own outputs and 46 to 60 ps of
hold at FF, and the leaves around them arrive within 4 ps of each other, so
moving their clock pins to another leaf would gain nothing.

The ECO stage's repair also showed the bound lost inside its own repair:
after the pass that sets the input ports aside, taking that false path back
(``unset_path_exceptions -setup -from [all_inputs]``) also took the
``presetn`` bound, and the repair then saw ``u_cdc.u_apb_up_sync.stage1`` at
-2,041.8 ps against the 625 ps bound between the clocks, which it set apart.
Reading the constraints again after the pass (tried on this layout) removed
that endpoint but left the port paths at -2.228 ps after ten resizes, so that
change was not kept, since ``flow/back/eco.tcl`` is an input of every
release's views; the weakness is listed in the README.

Setup ECO stage (commit 65c22c0). ``flow/back/rev3_setup_eco.tcl`` runs on the
routed database with spares, before the ECO stage, and bypasses each pair of
inverters in series on the paths that miss or come within 5 ps at SS, when
the pair's input net feeds the first inverter alone and the first drives only
the second; the changed nets are routed with every cell locked. A first try
without the input-net condition also bypassed ``_094730_``/``rebuffer19457``,
which hung two more loads on ``remap20446`` (20.6 fF, 63 ps slew) and took the
worst path from -2.7 to -17.3 ps (extracted). With the condition it
bypassed one pair::

  [INFO FLW-0601] routed: setup -2.74 ps
  [INFO FLW-0603] 19 ends within 5.0 ps, 1 inverter pairs on their paths
  [INFO FLW-0605] bypassed rebuffer17743 _112536_ (3 loads to _055900_)

and the ECO stage then read routed setup -0.6 ps, which its sizing met
(``repaired, new wires estimated: setup 2.2 ps, hold 6.1 ps``).

Final layout (flow timing, each mode and corner in a session of its own;
``make rev3-timing``)::

  TIMING REPORT func slow: worst setup slack 2.19 ps, 0 endpoints under 0, worst hold slack 13.59 ps
  TIMING REPORT func typical: worst setup slack 86.09 ps, 0 endpoints under 0, worst hold slack 9.33 ps
  TIMING REPORT func fast: worst setup slack 128.53 ps, 0 endpoints under 0, worst hold slack 6.07 ps
  TIMING REPORT shift slow: worst setup slack 301.83 ps, 0 endpoints under 0, worst hold slack 13.59 ps

Clock check of the views (``handoff/rev3/clock_check.rpt``): ``clk``
insertion 315.1 / 326.7 / 344.8 ps at SS and 201.5 / 210.3 / 230.4 ps at FF
(min / mean / max), skew 29.7 ps at SS, worst clock-path slew 44.6 ps at SS.
Hold cells of the routed pass: 553. Rule check 0 / 0 / 0.

Layout picture: ``runs/r30_rev3_layout.png`` (spare clusters).

Sign-off
--------

Each ``signoff run signoff/NAME.toml --record``, one at a time, with view
builds or own checks beside it under a memory guard that paused them below
10 GB free:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - release 1.4 (``dmu_eco4``)
     - release 2.0.2 (``dmu_rev2_eco4``)
     - release 3.0 (``dmu_rev3``)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - time
     - 41 min
     - 35 min
     - 41 min
   * - setup at SS, TT, FF (``func``)
     - +11.19, +135.8, +183.1 ps
     - +41.04, +137.1, +188.8 ps
     - +2.69, +86.2, +128.7 ps
   * - hold at FF, SS
     - +10.17, +30.74 ps
     - +10.39, +30.31 ps
     - +5.76, +13.54 ps
   * - power on the workload (TT)
     - 83.08 mW
     - 72.75 mW
     - 78.73 mW
   * - standard cells
     - 14,779 um2
     - 13,051 um2
     - 12,559.7 um2
   * - ``clk`` skew, port skew
     - 20.5, 10.0 ps
     - 28.6, 7.9 ps
     - 29.2, 14.3 ps
   * - IR drop
     - 0.30%
     - 0.31%
     - 0.44%
   * - coverage, mutants
     - 99.6/98.3%, 100/100%
     - 99.6/98.3%, 100/100%
     - 99.4/98.6%, 100/100%
   * - frozen
     - 0 cells changed, 12 nets rerouted
     - 0 cells changed, 11 nets rerouted
     - ports, pins, order, outline
   * - throughput, latency
     - 2801.1 / 1867.6 Mpixel/s, 8
     - 2801.1 / 1867.6 Mpixel/s, 8
     - 3194.9 / 2130.1 Mpixel/s, 8

``constrained`` passed in every run (19 of 19 items for release 3.0), with
the ``presetn`` bound in place of the false path; ``crossings`` passed with
the ``presetn`` synchroniser entry. Release 3.0's worst setup path is
``s_pix_tvalid`` into ``u_pix_in.pos_next_line[0]`` (+2.7 ps). Release 1.4's
``rtl`` check noted that 2,686 of 48,489 compare points rest on 20,000 random
cycles. The first sign-off of release 3.0 in this run, on the layout before
the setup ECO stage, read FAIL on ``slack`` alone (above) and took 33 minutes.

Own checks
----------

``make eco4-own-checks``, ``make rev2-eco4-own-checks`` and ``make
rev3-own-checks`` on the final layouts, each passing: rule check (0 / 0 / 0),
abstract check, model check in both modes at all three corners (0 figures
out; no check slew on a table point: 0 of 1,332 to 1,424 tables), SRAM
check, clock check, scan shift (16 chains; 1,065, 1,051 and 1,008 cycles),
Vt share (SLVT 18.4% of 103,395, 21.2% of 82,439 and 15.2% of 78,715
cells), reset X and the floorplan and scan target check (release 3.0:
65.05% of the frozen core, at most 66.5%). ``make rev2-eco4-model-grid`` and
``make rev3-model-grid`` pass in every mode and corner. The model grid check
fails on release 1.4 (``make BUILD_DIR=build/dmu_eco4 model-grid``): its fold
grid, like that of releases 1.0 to 1.3, holds the block's own port driver
(BUFx4), whose slews lie within 0.01 ps of the check driver's. ``make
signoff`` runs the grid check for releases 2.0.1, 2.0.2 and 3.0 only, and
release 1.4's model check, with its own last pass, passes.
Not run in this run: the gate activity check, lockstep and unit lockstep of
release 3.0, which read only the RTL and the bench, unchanged since run 29,
and run in CI.

Views
-----

All views were written again (commit 32a2791): the view script is an input
of every release's views. Releases 1.0 to 2.0.1, 1.4 and 2.0.2 name commit
fe9f1ee, release 3.0 names 65c22c0. ``make manifest-check`` passes for all
eight on the working build. The views of releases 1.0 to 2.0.1 differ from the
committed ones in their first line only, and their layout files keep their
manifest entries.

CI
--

``.ci/run`` on a clean clone of commit 8302436 with an empty ``HOME``, with
nothing else running: 58 steps passed, 0 failed, in 57 minutes. Release 3.0's
flow there, at four threads, gave the working build's final DEF to the byte
(``f4afc508``), with the same inverter pair bypassed. Release 3.0's early
sign-off read SIGNOFF PARTIAL: 4 checks passed, constrained among them, and none failed.
