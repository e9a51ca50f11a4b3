Run 5: sign-off with every port buffered
========================================

The layout of run 4 was taken again from its placement (same placed
database), with setup repair after placement no longer allowed to remove
buffers, through the clock tree, routing, ECO and final stages. The full
sign-off ran with ``--record`` and renewed ``runs/signoff.csv``. 27 checks
passed. ``electrical`` now passed, and ``slack`` failed on setup in ``func`` at
the slow corner::

    FAIL  slack   setup/func/SS: -0.022755 ns (at least 0), s_fetch_tdata[6]
                  to u_fetch.slot_stale[4]$_DFF_P_/D; 6 of 32238 endpoints miss,
                  by 0.03981 ns in all
    SIGNOFF FAIL dmu (not signed off): 27 passed; failed: slack

The miss was added to ``signoff/pending`` while the run went on, so the run
itself reads FAIL. With the row in place the same result reads OPEN.

.. image:: r05_layout.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup slack, func, SS / TT / FF (ps)
     - +12.3 / +102.6 / +148.0
     - -22.8 / +77.2 / +127.2
   * - hold slack, func and shift, SS / FF (ps)
     - +30.8 / +10.9
     - +30.3 / +10.7
   * - ports without a buffer
     - 38
     - none
   * - clock skew, clock slew
     - 22.7 ps, 29.3 ps
     - 18.6 ps, 30.4 ps
   * - power, static drop
     - 81.3 mW, 0.35%
     - 80.9 mW, 0.30%
   * - placed cells, utilization after routing
     - 101,235, 70.5%
     - 101,829, 70.5%

Diagnosis. The six failing endpoints are the staleness test of an incoming
fetch beat, whose input budget is 355 ps of the 714 ps period. The port buffer
that sign-off asks for costs about 25 ps on it, and the compare behind it
(line number against the position, frame relation, record type and slot
select) needs the rest and more. Three attempts have gone at this path: a
two-level group compare of the line (commit 4b04930), judging the head slot
and the open record apart (commit 282ffd2), and keeping hold buffers off
setup-critical paths (commit 63d9be4). Each gained on it, and none closes it
with the port buffered.

Next. Register the incoming beat's line, frame and type in the skid buffer
first and move the compare one cycle later, which keeps the two-edge write
timing only if the write buffer takes the decision from the registered tag.
That is an RTL change after freeze, justified by this report, and is not done.

Mutants. Two of the 30 drawn mutants survive, within the bar, and each has no
test yet: ``u_cdc.rst_n_local`` stuck at 1 in the logic of ``commit_ack`` (it
only moves the fall of ``BUSY`` by one cycle around a core reset), and an
inverted bit of ``u_fetch.slot_frame`` in the staleness test of the second
skid slot (reached only when a record two frames ahead is first tested in the
cycle of a frame start).

Repeatability. A fresh clone of the final commit, run through CI's flow to
the ECO and final stages, reproduced this layout's own setup estimate exactly
(-84.9 ps). Between runs 3 and 4 the global placement did not repeat, and we
have not found why.
