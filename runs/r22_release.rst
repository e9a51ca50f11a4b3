Run 22: release 2.0.1
=====================

Release 2.0.1 is commit 02cb282 (tag ``v2.0.1``). A clean checkout of it ran
``make signoff SIGNOFF_ARGS=--release`` with an empty ``HOME`` and exited 0
after 142 minutes (126 after release 1.0's layout and views). It rebuilt all
five releases from the repository, read SIGNOFF PASS with the release bars
for each, and every own check passed on every layout, release 2.0.1's model
check, model grid check and gate activity check among them. Every entry of
the five committed manifests equals the file that the clean build made,
release 1.0's three SPEF files included.

CI (``.ci/run``, four lanes, 36 steps) passed on a clean clone of the same
commit with an empty ``HOME`` in 25 minutes 20 seconds, beside the ``make
signoff``. The gate activity check and its planted faults took 2 and 5
seconds of it.

Sign-off
--------

From the clean build's ``make signoff`` log::

    SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dmu_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_rev2: 31 passed; not applicable: antenna, levels, faults
    make signoff: 126 minutes after release 1.0's layout and views, exit 0

Release 2.0.1's sign-off, with its views compared under ``rebuilt``::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 355 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: power_mw=72.749 cell_area_um2=13051 setup_slack_ns=0.041141 hold_slack_ns=0.010394

The layout is release 2.0's, so its figures are run 20's: 72.75 mW,
13,051.2 um2 of standard cells, setup +41.1 ps at the slow corner, hold
+10.4 ps at the fast corner. The layout picture of run 20
(``runs/r20_gates.png``) shows it.

Own checks
----------

From the checks lane of the same run::

    MODEL CHECK PASS                      (six on each of the five layouts)
    func fast: grid_points_near_check 0 (within 0.4 ps, of 2300)
    shift fast: grid_points_near_check 0 (within 0.4 ps, of 2350)
    MODEL GRID PASS                       (six, release 2.0.1)
    GATE ACTIVITY PASS: 33 gates within their bounds in 3 runs, workload 70214 cycles, stalls_seed1 60347 cycles, stalls_seed2 59667 cycles
    build/dmu: manifest_mismatches 0 (of 16 entries)
    build/dmu_rev2: manifest_mismatches 0 (of 19 entries)
    clk: 14825 sinks, insertion 350.6 / 363.0 / 381.2 ps (min / mean / max), skew 30.7 ps (limit 60)
    SCAN SHIFT PASS: 16 chains, 1051 cycles
    RESET X PASS

Release 2.0.1's model check read ``model_shared_points 0`` in both modes at
all three corners, with the figures of run 21. The rule, abstract, SRAM,
clock, scan shift, Vt, reset X and floorplan checks passed on all five
layouts.

Not run
-------

The gate activity check reads release 2.0's RTL, and only the equivalence
proof carries it to the netlist. Release 1.x's checks were run as before and
have no gate activity check.
