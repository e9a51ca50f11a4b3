Run 27: release run of release 3.0, stopped
===========================================

A clean clone of commit 95973e7, with the lock beside it and an empty
``HOME``, ran ``make signoff SIGNOFF_ARGS=--release`` from 09:00. It was
stopped at 11:10, before the session ended, so it did not reach its
verdict, and release 3.0 is not signed off.

What it reached:

- All six layouts and their hand-off views were built, release 2.0.1 and
  release 3.0 beside the ECO chain, and were ready 63 minutes after the start.
  Each release's manifest check and sign-off's ``rebuilt`` check, run on that
  build by hand, passed for all six: release 3.0's layout and views, built
  from a clean checkout at five threads, equal the committed ones byte for
  byte, as did CI's build of its layout at four threads.
- Sign-off of release 1.0: ``SIGNOFF PASS dmu: 30 passed``, in 30 minutes.
- Sign-off of release 1.1: ``SIGNOFF PASS dmu_eco1: 31 passed``. Release
  1.2's sign-off was running when the run was stopped; releases 1.3, 2.0.1 and
  3.0 were not reached.
- The own-check lane had passed, by then, every own check of releases 1.0,
  1.1 and 1.2 (abstract, six model checks each, SRAM, rule, scan shift through
  16 chains, Vt, reset X, floorplan), and was running release 1.3's.

Each sign-off took about 30 minutes beside the own-check lane, against 20 to
25 minutes alone, so the six in turn would have needed about three hours after
the views, and the whole run about four. The run must start early in a session
to end within it.
