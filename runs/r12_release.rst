Run 12: release 1.1
===================

Release 1.1 is the layout that ``make signoff`` builds from a clean checkout
of commit 7227597: release 1.0 rebuilt from its own RTL and scripts, then
ECO 1 on its routed database. The checkout was cloned into an empty folder
beside the locked limits and built at 8 threads with an empty ``HOME`` by
``make signoff SIGNOFF_ARGS=--release``, which runs both sign-off
configurations with the release bars and the project's own checks on both
layouts. Its release 1.0 and ECO 1 final DEFs equal, to the byte, those of
run 11 and of a CI run of commit 4c82d50, which was built in a third folder.
CI (``.ci/run``, 13 steps) passed on a clean clone of commit 7227597 with an
empty ``HOME`` in 21 minutes, beside this build.

Release 1.0, ``signoff run signoff/dmu.toml --release``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  bench        14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    figures: setup_slack_ns=0.011342 hold_slack_ns=0.010166 power_mw=83.022
    SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1, ``signoff run signoff/dmu_eco1.toml --release``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       18 of 18 items passed
    figures: setup_slack_ns=0.011349 hold_slack_ns=0.010166 power_mw=83.066
    SIGNOFF PASS dmu_eco1: 31 passed; not applicable: antenna, levels, faults

Own checks on both layouts:

    release 1.0                           release 1.1
    RULE CHECK PASS     0 / 0 / 0         RULE CHECK PASS     0 / 0 / 0
    ABSTRACT CHECK PASS 0 uncovered       ABSTRACT CHECK PASS 0 uncovered
    MODEL CHECK PASS    6 of 6            MODEL CHECK PASS    6 of 6
    SRAM CHECK PASS     20 of 20          SRAM CHECK PASS     20 of 20
    clock check         skew 29.0 ps SS   clock check         skew 29.0 ps SS
    SCAN SHIFT PASS     16 chains         SCAN SHIFT PASS     16 chains, 1,065 cycles
    VT CHECK PASS       18.6%             VT CHECK PASS       18.6% of 102,251
    FLOORPLAN CHECK PASS                  FLOORPLAN CHECK PASS (final layout)
    RESET X PASS                          RESET X PASS (patched RTL)

``make signoff`` ended with exit 0.

The timing models of both releases now pass the model check in every mode and
corner, with the check driver's figures within 1.0 ps (integration notes),
so release 1.1 leaves no item open. The DRC deck still checks sampled windows
only (run 11 gives the extra draws on the ECO's layout).
