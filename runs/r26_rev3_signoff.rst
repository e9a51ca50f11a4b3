Run 26: sign-off of release 3.0
===============================

``signoff run signoff/dmu_rev3.toml --record`` judged run 25's layout (commit
b344bc4) with its hand-off views of commit 8f043a6 in ``handoff/rev3/``, on the
working build. A first run the same day, before the views were written, passed
every check but ``rebuilt`` (no views yet) and ``record``, with the same
figures. The record run wrote release 3.0's row of ``runs/signoff.csv`` and took 34
minutes.

::

    SIGNOFF PASS dmu_rev3: 30 passed; not applicable: antenna, levels, faults, record

::

    figures: bench_throughput_mpix_s=3194.9 bench_latency_cycles=8 bench_throughput_hhl_mpix_s=2130.1
    synth_cells=65822 die_area_um2=62833 core_area_um2=60677 cell_area_um2=12518 wire_length_um=8.1454e+05
    power_mw=78.863 period_ns=0.625 setup_slack_ns=0.00647 hold_slack_ns=0.005707 timed_endpoints=63586
    exceptions=6 excepted_endpoints=1316 max_delays_ns=0.625

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - limit
   * - setup, slow corner
     - +6.47 ps
     - 0
   * - hold, fast corner
     - +5.71 ps
     - 0
   * - power, workload, typical corner
     - 78.86 mW (78.99 mW at 0.625 ns)
     - 89.0 mW
   * - standard cells
     - 12,517.8 um2
     - 14,000 um2
   * - throughput, sink always ready
     - 3,194.9 Mpixel/s
     - 3,190
   * - throughput, high-high-low
     - 2,130.1 Mpixel/s
     - 1,800
   * - latency
     - 8 cycles
     - 11
   * - clock skew, port skew
     - 24.1 ps, 9.3 ps
     - 60 ps, 30 ps
   * - static IR drop
     - 0.43%
     - 2%
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 90%
   * - mutants, all and control
     - 100%, 100%
     - 85%, 70%

The power figure is taken over the bench's own time, whose ``clk`` has a
period of 0.626 ns, so at 0.625 ns it is 0.16% higher, 78.99 mW.

The project's own checks on the same layout and views (``make
rev3-own-checks``, ``rev3-model-grid``, ``rev3-gate-activity``,
``rev3-lockstep``, ``rev3-unit-lockstep``, and the manifest check) all passed:

::

    ABSTRACT CHECK PASS
    MODEL CHECK PASS (6: both modes, three corners; model_shared_points 0 of 1332 tables)
    MODEL GRID PASS (6; grid_points_near_check 0)
    SRAM CHECK PASS
    RULE CHECK PASS
    SCAN SHIFT PASS: 16 chains, 1008 cycles
    VT CHECK PASS: SLVT on 17.0% of 77884 cells, limit 35%
    RESET X PASS
    FLOORPLAN CHECK PASS (utilization 65.00%, at most 66.5)
    GATE ACTIVITY PASS: 33 gates within their bounds in 3 runs
    REV3 LOCKSTEP PASS: 12 tests, no output of release 3.0 differs from release 2.0.1
    MAC TEST PASS: 200000 cycles, 0 mismatches
    INTERP TEST PASS: 192000 beats, 0 mismatches
    MANIFEST CHECK PASS

The equivalence proof of the final netlist against release 3.0's RTL ended
EQUIVALENT in 66 s.

Not run: the clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of all six
releases. The views of releases 1.0 to 2.0.1 were written again from commit
b344bc4 in a clean clone, differ from the committed ones only in the commit
their headers name, and pass sign-off's ``rebuilt`` check and the manifest
check there.
