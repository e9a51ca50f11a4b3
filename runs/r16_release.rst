Run 16: releases 1.2 and 1.3
============================

Release 1.3 is the layout that ``make signoff`` builds from a clean checkout
of commit 8c103fc: release 1.0 from its own RTL and scripts, then ECO 1, ECO 2
and ECO 3, each on the routed database of the one before. The checkout was
cloned into an empty folder beside the locked limits and built at 8 threads
with an empty ``HOME`` by ``make signoff SIGNOFF_ARGS=--release``, which builds
all four releases to GDS and views, then runs the four sign-off configurations
with the release bars one after another, and the project's own checks on every
layout in a lane beside them.

A first such run, on commit 4dee3ba, read SIGNOFF PASS for releases 1.0 (30
checks), 1.1 (31) and 1.2 (31), with every own check of those three passing.
Release 1.3's sign-off then failed with 13 checks in error, each on a missing
file::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/dmu_eco3/synth.v
    FAIL  design       2 of 4 items passed, 0 s
            fail files: 16 named files do not exist: build/dmu_eco3/src/rtl/dmu_pkg.sv, ...
    SIGNOFF FAIL dmu_eco3 (not signed off): 18 passed; failed: design, bench, coverage,
    mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record

ECO 3's layout needs neither its patched sources nor their synthesis, so
``make signoff`` had built neither, while the working build had both from the
ECO's development. Commit 8c103fc builds them before the sign-off runs, and the
whole run was repeated from a clean checkout of that commit.

The run on commit 8c103fc read SIGNOFF PASS for releases 1.0 (30 checks) and
1.1 (31 checks) with the release bars, with every own check of both passing.
Its sign-off runs of releases 1.2 and 1.3 were still in progress when this
record was first written.
