Run 28: ECO 4, releases 1.4 and 2.0.2 in metal only
====================================================

ECO 4 mends a fault that every release before carries: the core could take a
configuration across the APB side's reset. ``dmu_cdc`` took a set whenever its
synchronized commit request was high and read the transfer register
directly, and ``presetn`` clears that request and returns the transfer
register to its reset values on the same edge. So the core took a power-up
state of the APB side when it left reset first, kept a set that it took in
the cycles between its own reset and the APB side's, and took the reset
values when a frame start freed its copy just before the APB reset reached
the transfer register. The mend copies the ``presetn`` port through a
two-flop synchronizer under the core reset and qualifies the synchronized
request with it, so the core takes no set, and drops its acknowledge, while
the copy reads 0 (``eco/eco4_rtl.patch``). The APB side changes the transfer
register only two ``pclk`` edges after ``presetn`` is first sampled low, by
which time the copy has read low for more than ten ``clk`` edges.

The stage ``flow/back/eco4.tcl`` applies it to copies of the routed databases
of release 1.3 (``build/dmu_eco4``, release 1.4) and release 2.0.1
(``build/dmu_rev2_eco4``, release 2.0.2), from spares and in metal and vias
only. Release 3.0 takes the same change in its RTL and a new layout (run 29).

Bench
-----

``eco/eco4_bench.patch`` adds three directed tests to the frozen bench and its
patches, written from the Interface specification and the integration notes:
``reset_power_up`` (eight power-ups from random APB register states, a commit
or a clear caught in the core reset, ``presetn`` low in the core reset but
first sampled after it, core released first), ``reset_handshake`` (both
resets at minimum length in every ``clk`` cycle of a commit's handshake, 0 to
11 ``pclk`` periods after the commit, in three placements and both release
orders) and ``apb_reset_waiting`` (``presetn`` alone with a set waiting behind
a set that waits for its frame start, the frame start swept from 8 ``clk``
cycles before to 4 after the edge at which the APB side enters reset). Each
ends with the bring-up and a frame checked against the model. Sign-off allows
twelve bench runs, so the three follow the ``resets`` and ``reset_sweep``
runs (``+then=``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - test (simulator, seed 1)
     - release 1.3 RTL
     - release 2.0.1 RTL
     - release 3.0 RTL as it was
   * - ``reset_power_up``
     - FAIL
     - FAIL
     - FAIL
   * - ``reset_handshake``
     - FAIL
     - FAIL
     - FAIL
   * - ``apb_reset_waiting``
     - FAIL
     - FAIL
     - FAIL
   * - the same, mended RTL
     - PASS
     - PASS
     - PASS

The first lines that the unmended RTL printed::

  ERROR [495] power-up 0: s_pix_tready 1 and s_fetch_tready 1 before the first commit
  ERROR [557] power-up 0: bring-up: COMMIT reads 00000006 before the first commit
  ERROR [914] power-up 0: bring-up: COMMIT reads 00000007 11 pclk edges after the commit
  ERROR [1498] core released first, offset 0: s_pix_tready 1 and s_fetch_tready 1 before the first commit
  ERROR [26810] frame start -1 clk cycles from the APB reset: set C after the APB reset: COMMIT reads 00000007 11 pclk edges after the commit

The chained runs give the same verdicts, and the twelve earlier tests pass on
the patched bench. A probe copy of the bench, not kept, showed that without the
mend the set waiting behind was taken whole at frame starts 8 to 3 cycles
before the APB reset and the reset values at 2 and 1 cycles before. The handshake test catches the fault at
offsets 0 to 3 (0 to 4 on release 3.0's RTL) only, so it keeps the full sweep.

Stage
-----

The stage finds its nets from the registers they feed: the synchronized
request at the QN of ``u_cdc.u_commit_req_sync.stage2``, the core reset at the
AND2 in front of its first stage and the inverted reset at the NOR2 in front
of its second, each traced back through buffers and inverters to
``u_cdc.rst_n_local``, and ``presetn`` behind its port buffer. It takes the
nearest spare cluster whose two flops, AND2, NOR2 and OR4 are unused, builds
the two stages as synthesis builds ``dmu_sync`` (AND2 of reset and
``presetn`` into the first, NOR2 of the first's QN and the inverted reset
into the second) and moves every logic load of the request's QN to an OR4 of
that QN and the second flop's QN. The scan input on that QN stays. The flops
join the nearest ungated ``clk`` leaf that stays within the largest leaf's 20
sinks, and their scan pins stay on the tie net.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - release 1.4 (on 1.3)
     - release 2.0.2 (on 2.0.1)
   * - cluster
     - ``spare_c060``, 9.7 um from the request's second stage
     - ``spare_c052``, 5.2 um
   * - spares to the second stage (um, Manhattan)
     - 9.7 to 13.0
     - 5.0 to 9.1
   * - loads moved to the OR4
     - 1 (the hold buffer of the scan link kept)
     - 1 (the next SI kept)
   * - clock leaf
     - ``clknet_leaf_127_clk``, 13 sinks before, driver 13.2 um away
     - ``clknet_leaf_288_clk``, 15 sinks before, driver 4.4 um away
   * - router
     - 0 violations, no overflow
     - 0 violations, no overflow
   * - sign-off ``frozen`` and goals
     - 0 cells added, removed, moved or resized; 12 nets rerouted on the
       first stage run (14 at most)
     - the same; 11 nets rerouted
   * - spares used
     - 13 of 1,144 (8 by ECO 3)
     - 5 of 1,014

The stage's first run on release 1.3 moved both loads of the request's QN,
and one was the hold buffer that leads to the SI pin of ``u_cdc.commit_ack``,
so the chain would have shifted through the OR4 and the new flops, whose D
follows the shifted reset register. The router and the frozen table passed
it (12 nets rerouted), but release 1.4's equivalence proof ended undecided,
and tracing the moved loads found the link. The stage now keeps a load that
leads through buffers only to scan inputs (commit 24c4790), and both
releases were built again from it.

Timing of the final layouts (``make eco4-timing``, ``make rev2-eco4-timing``,
each corner in a session of its own), against the release before as signed
off:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - worst slack (ps)
     - release 1.3
     - release 1.4
     - release 2.0.1
     - release 2.0.2
   * - setup, ``func`` at SS
     - +11.35
     - +11.05
     - +41.1
     - +41.60
   * - hold, FF
     - +10.2
     - +10.18
     - +10.4
     - +10.40

The ``presetn`` net now also runs to the cluster near ``u_cdc``, so its setup
time against ``pclk`` in the timing models moves up to 43.6 ps later in
release 1.4 and 64.5 ps in release 2.0.2 (input delay 2,500 ps), and its hold
time earlier. No other model figure moves by more than 0.94 ps in release 1.4,
or 3.07 ps (``rst_n`` hold, whose register shares the new flops' leaf) in
release 2.0.2.

Sign-off
--------

Neither release has been through a full sign-off run. Release 3.0's first
two sign-off runs were killed by the kernel for memory, with view builds and
CI beside them, and release 1.4's was stopped when release 3.0's next run
failed ``constrained`` on the ``presetn`` crossing (run 29), which the same
false path leaves unbounded in ``eco/eco4_constraints/``. A bound in its place
(``set_max_delay -ignore_clock_latency``, 3,214 ps from the port) made the
views of release 2.0.2 fail to build::

  MODEL CHECK FAIL: presetn has arcs on clk, pclk

The timing model check and fold probe each port on one clock, so the false
path stays, and the miss is listed. Sign-off's ``lock`` and ``frozen`` checks
pass on both configurations. CI runs the function checks, health, frozen
table and rule check of both, and the equivalence proof of release 2.0.2.

Layout pictures: ``runs/r28_eco4_layout.png`` and
``runs/r28_rev2_eco4_layout.png``, the used spares in red.

Not run or left open
--------------------

- The full sign-off runs of both releases and the clean-checkout ``make
  signoff`` of all eight releases have not run (``signoff/pending``).
- The timing table above is from the first stage run, before the scan link
  was kept on its flop. That change moves one hold buffer's input, and the
  timing was not read again.
- Release 1.4's own equivalence proof (``make eco4-equivalence``) ended
  INCONCLUSIVE in five runs: at the 600 s budget twice on the first netlist
  and twice on the mended one (with its own synthesis hints and with release
  1.3's), and at 2,400 s once (search spent at 1,949 s), each time with 359
  registers unpaired. Release 2.0.2's is EQUIVALENT, and release 1.3's
  netlist is proved by the same step in 90 s. CI leaves the step out, and
  sign-off's equivalence check judges the netlist (above).
