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

The run on commit 8c103fc, took 124 minutes of wall time (111 after release 1.0's views), with CI's
own run beside it for its first 25, reads SIGNOFF PASS for every
release with the release bars, and every own check passes on every layout.
Its four final DEFs equal, to the byte, those of the working build of runs 14
and 15 and of the first run.

Sign-off, ``signoff run signoff/NAME.toml --release`` for each release::

    dmu       PASS  rebuilt  9 of 9    bench 14 of 14   slack 36 of 36   drc 3 of 3
              SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults
    dmu_eco1  PASS  rebuilt  9 of 9    bench 15 of 15   frozen 7 of 7    goals 9 of 9
              SIGNOFF PASS dmu_eco1: 31 passed; not applicable: antenna, levels, faults
    dmu_eco2  PASS  rebuilt 10 of 10   bench 15 of 15   frozen 8 of 8    goals 9 of 9
              SIGNOFF PASS dmu_eco2: 31 passed; not applicable: antenna, levels, faults
    dmu_eco3  PASS  rebuilt 10 of 10   bench 16 of 16   frozen 8 of 8    goals 10 of 10
              SIGNOFF PASS dmu_eco3: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - release
     - setup, SS (ps)
     - hold, FF (ps)
     - power (mW)
     - leakage (mW)
     - cells placed
   * - 1.0
     - +11.3
     - +10.2
     - 83.022
     - 2.8374
     - 102,139
   * - 1.1
     - +11.3
     - +10.2
     - 83.066
     - 2.8375
     - 102,251
   * - 1.2
     - +11.4
     - +10.2
     - 83.072
     - 2.8389
     - 103,395
   * - 1.3
     - +11.4
     - +10.2
     - 83.072
     - 2.8389
     - 103,395

Own checks, one line for each release (1.0, 1.1, 1.2, 1.3)::

    rule check      0 / 0 / 0 on all four
    abstract        PASS on all four
    model check     6 of 6 modes and corners on all four
    SRAM check      PASS on all four
    clock check     clk skew 29.0 ps at SS on all four; pclk skew 3.5, 6.5, 6.5, 6.5 ps
                    (371, 387, 387, 388 sinks)
    scan shift      16 chains, 1,050 / 1,065 / 1,065 / 1,065 cycles
    VT check        SLVT 18.6% of 102,139 / 18.6% of 102,251 / 18.4% of 103,395 / 18.4% of 103,395
    reset X         PASS on all four
    floorplan       PASS on all four (on the final layout for the ECOs)

``make signoff`` ended with exit 0.

CI (``.ci/run``, three lanes, 26 steps) passed on a clean clone of commit
8c103fc with an empty ``HOME`` in 24 minutes 42 seconds, while this run built
its layouts and views beside it. Its layout lane set the time: the release
flow (385 s), the early sign-off, the floorplan and layout health checks, and
the three ECO flows with their health checks. CI leaves out, and only ``make
signoff`` runs, the rest of sign-off (slack, clocks, power, DRC, LVS and the
other layout checks), the views and the own checks on the views, and release
1.2's bench, coverage and mutants, which are release 1.1's since ECO 2
changes no function.

Not checked
-----------

* The DRC deck drew its default windows in every run, which hold none of the
  cells that ECO 3 changed. A separate run with ``--seed 1`` covered them (run
  15).
