Run 6: fetch beat registered at the north edge
==============================================

The RTL was reopened after freeze on the report of run 5, whose only failing
check was setup in ``func`` at the slow corner (-22.8 ps on six endpoints, all
on the staleness test behind ``s_fetch_tdata``). Commit 53f5668 registers
every fetch beat (data, user, last and the accept) in a plain input register
and takes the stale, current and write decisions from the registered tag one
cycle later. The skid buffer grew from two to three entries so that the
registered ``s_fetch_tready`` still gives one beat per cycle. The fetch side
moved by one cycle, and the specification, the reference model and the
lateness runs moved with it (commits 22270c9 and 7d43101): a word is written
three cycles after its beat is accepted, the acceptance deadline is 12 cycles
and a record is judged one edge after its accepting edge. The bench's deadline
phases stand at 11, 12 and 13 cycles.

The flow ran from synthesis to the final stage on the same outline and
floorplan as run 5 (commit 22270c9, 8 threads), and sign-off ran its
``slack`` and ``electrical`` groups on that layout::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
          fail pending/setup/func/SS: nothing fails under the pending row
          dmu:slack:setup/func/SS: remove the row
    figures: setup_slack_ns=0.058327 hold_slack_ns=0.008745

Every timing item passes. The group fails only because the pending row of
run 5 no longer covers a miss.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup slack, func, SS / TT / FF (ps)
     - -22.8 / +77.2 / +127.2
     - +58.3 / +165.1 / +201.9
   * - worst setup path at SS
     - ``s_fetch_tdata[6]`` to ``u_fetch.slot_stale[4]``
     - ``u_coef.s2_coef[229]`` to ``u_mac.s3_high[1244]``
   * - hold slack, func, SS / FF (ps)
     - +30.3 / +10.7
     - +27.9 / +8.7
   * - synthesized cells, registers
     - 72,915, 14,851
     - 73,727, 15,160
   * - flow's own final setup estimate (ps)
     - -84.9
     - -11.4

The fetch ports now reach flops only, and the worst setup path moved into the
coefficient fan-out to the MAC array. The worst hold path at the fast corner
is a new one, ``s_fetch_tdata[11]`` to ``u_fetch.beat_data[11]``, a port
straight into its register: +8.7 ps after the flow's hold repair.

Not run on this layout: every other sign-off group. The bench, coverage and
mutants ran on the new RTL with the new model (all ten runs pass, 30 of 30
mutants caught), and the full sign-off follows on the closing layout.
