Release 1.0
===========

Release 1.0 is the layout that the flow builds from a clean checkout of
commit 56bab64. The checkout was cloned into an empty folder and built by
``make final views`` at 8 threads. Its placed and final DEF and its netlist
equal, to the byte, those of run 9 and of the CI run of commit a5c0e4d,
which was built in a third folder. The views it built were committed in
``handoff/`` (commit 56bab64, from flow inputs of commit 9dc15a3), and
sign-off then ran with ``--release`` on that checkout::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  bench        14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    figures: setup_slack_ns=0.011342 hold_slack_ns=0.010166 power_mw=83.022
    SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of run 9, whose record gives the paths, the pictures
and the flow's timing beside sign-off's.

Own checks on the same build::

    RULE CHECK PASS       0 / 0 / 0 (handoff/rule_check.rpt, with the 20
                          nearest cases of each rule)
    ABSTRACT CHECK PASS   2,077 shapes, 0 uncovered of 4,210,473, 0 pin mismatches
    SRAM CHECK PASS       20 of 20 references at their DEF placements
    VT CHECK PASS         SLVT on 18.6% of 102,139 cells
    FLOORPLAN CHECK PASS
    clock check           skew 29.0 / 23.5 / 20.8 ps, worst slew 45.1 ps
                          (handoff/clock_check.rpt)
    SCAN SHIFT PASS       16 chains
    RESET X PASS

The model check (``make model-check``) passes in five of the six modes and
corners and fails in ``shift`` at the slow corner, where four ``scan_in``
figures of the independent BUFx2 pass miss the tolerance of 2 ps or 2%::

    scan_in[11] setup_check: model 54.2 ps, flat 56.4 ps, -2.2 ps beyond 2.0 ps
    scan_in[12] hold_check: model -3.9 ps, flat -6.6 ps, +2.7 ps beyond 2.0 ps
    scan_in[12] setup_check: model 121.5 ps, flat 124.9 ps, -3.5 ps beyond 2.5 ps
    scan_in[14] setup_check: model -6.8 ps, flat -4.7 ps, -2.1 ps beyond 2.0 ps
    model_mismatches 4 (of 2968 port figures)
    MODEL CHECK FAIL

The other passes agree within 0.05 ps, and the worst BUFx2 figure elsewhere
is 2.0 ps. The fold is linear in the port slews, and these scan inputs are
not. The miss is listed as the project's own row ``model_check`` in
``signoff/pending``, and ``make signoff`` fails on it. Two attempts were
made: one offset per arc at an ideal-slew probe (78 figures out by up to
8.4 ps with BUFx4 drivers), and slew tables fitted at three probes (4 out by
up to 3.5 ps).

Nearest cases of the rules. Of the 20 longest clock pieces below M6, the
furthest reaches 0.306 um past its pin, against a bound of 1.0 um. Shapes next
to the reserved tracks stand at exactly the required 0.048 um from the track centre, since the
keep-out obstructions set that edge. Padded cells have exactly their one free
site where a neighbour is closest.

Not run here: a scan capture mode or test patterns (none exist), and the DRC
deck outside its sampled windows.
