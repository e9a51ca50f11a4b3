Run 31: releases 1.4, 2.0.2 and 3.0
===================================

Releases 1.4, 2.0.2 and 3.0 are commit 0559f74 (tags ``v1.4``, ``v2.0.2``
and ``v3.0``). A clean clone of it, with an empty ``HOME`` and the machine to
itself, ran ``make signoff SIGNOFF_ARGS=--release`` from 06:25 and exited 0
after 351 minutes (327 after release 1.0's layout and views). It rebuilt
all eight releases from the repository: the layouts and views were ready
81 minutes after the start, the serial chain of ECO 1 to ECO 4 last. Each
release then read SIGNOFF PASS with the release bars, one after another, and
every own check passed on every layout beside them. Every entry of the eight
committed manifests equals the file that the clean build made.

The commit after it removes the project row ``eco4_release_run`` from
``signoff/pending``, which this run settles, and adds this record.

Sign-off
--------

From the clean build's ``make signoff`` log::

    SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dmu_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_eco4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_rev2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_rev2_eco4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dmu_rev3: 31 passed; not applicable: antenna, levels, faults
    make signoff: 327 minutes after release 1.0's layout and views, exit 0

Each sign-off took 25 to 37 minutes; release 1.0's, beside the first
part of the own-check lane, took 45. With the own-check lane running, the
machine's used memory reached 39.8 GB of 47 during release 1.1's sign-off, so
two sign-offs cannot run side by side here.

Figures of the three releases, from their reports::

    1.4    setup_slack_ns=0.011193 hold_slack_ns=0.010166 power_mw=83.077 cell_area_um2=14778.6 nets_rerouted=12 cells_added=0
    2.0.2  setup_slack_ns=0.041036 hold_slack_ns=0.010394 power_mw=72.754 cell_area_um2=13051.2 nets_rerouted=11 cells_added=0
    3.0    setup_slack_ns=0.002685 hold_slack_ns=0.005755 power_mw=78.729 cell_area_um2=12559.7 ir_drop_pct=0.44 clock_skew_ns=0.029198

They equal run 30's on the working build, figure for figure, apart from the
simulators' run times and, for release 2.0.2, the size check's own count of
cells (67,722 against 68,022 in run 30), with the same sources and netlist;
that difference was not traced. Release 3.0's hold at the fast corner, +5.76 ps, stays
0.24 ps under the 6 ps that the block keeps for the top level (limit 0 met).

Own checks
----------

From the checks lane of the same run::

    MODEL CHECK PASS         48 (six on each of the eight layouts)
    MODEL GRID PASS          18 (six each for releases 2.0.1, 2.0.2 and 3.0)
    RULE CHECK PASS          16
    ABSTRACT CHECK PASS      8;  SRAM CHECK PASS 8;  FLOORPLAN CHECK PASS 8
    RESET X PASS             8;  SCAN SHIFT PASS 8;  VT CHECK PASS 8
    GATE ACTIVITY PASS       3 (releases 2.0.1, 2.0.2 and 3.0)
    REV3 LOCKSTEP PASS: 12 tests, no output of release 3.0 differs from release 2.0.2
    MAC TEST PASS: 200000 cycles, 0 mismatches
    INTERP TEST PASS: 192000 beats, 0 mismatches
    MANIFEST CHECK PASS      8; manifest_mismatches 0 in each of the eight releases

Not run
-------

CI was not run on commit 0559f74 before it landed; the last CI run on a
clean clone (commit 8302436, run 30) passed 58 of 58 steps, and commit
0559f74 changes only documents after it.
