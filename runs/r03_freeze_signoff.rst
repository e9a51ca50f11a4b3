Run 3: sign-off at RTL freeze
=============================

The RTL was frozen at commit 282ffd2, after the last timing changes in the
fetch unit, the column-basis capture and the MAC's carry-save stage. The flow
fixes that run 2 called for were in: port buffers at placement, slew repair of
the ``scan_en`` tree with the enable left free, hold repair in shift mode, and
detailed routing from M2 up. The whole sign-off ran on that layout.

27 checks passed. Only ``slack`` failed, on setup in ``func`` at the slow
corner::

    FAIL  slack   setup/func/SS: -0.025686 ns (at least 0), s_fetch_tdata[106]
                  to u_fetch.slot_stale[4]$_DFF_P_/D; 10 of 32238 endpoints miss,
                  by 0.1352 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup slack, func, SS / TT / FF (ps)
     - +6.2 / +96.6 / +139.6
     - -25.7 / +75.7 / +125.2
   * - hold slack, func, SS / FF (ps)
     - +30.1 / +10.6
     - +27.6 / +9.7
   * - hold slack, shift, SS / FF (ps)
     - -2.8 / -4.2
     - +27.6 / +9.7
   * - ``scan_en`` slew over the limit
     - 22 pins
     - none
   * - ports without a buffer
     - 57
     - none
   * - DRC markers in the sampled windows
     - 3
     - 0
   * - power, static drop
     - 80.4 mW, 0.42%
     - 81.9 mW, 0.30%
   * - clock skew, clock slew
     - 23.6 ps, 27.5 ps
     - 20.9 ps, 30.6 ps
   * - mutants caught, all and control
     - 90%, 95%
     - 93.3%, 100%

Diagnosis. The failing endpoints are the staleness test of an incoming fetch
beat. On this layout the path carried three hold buffers (about 55 ps) that the
route stage's hold passes had put on its shared tail, although it had 20 ps of
hold to spare. The flow's own report after routing read -86 ps here, 60 ps
below sign-off's figure. Of 785 endpoints below zero in that report, 396 carried
hold buffers.

Fix. The hold passes now keep setup in hand (30 ps after the clock tree, 20 ps
after global routing), the shift-mode pass mends only real misses, and setup is
repaired again behind both (commit 63d9be4). Three further layouts of the same
netlist reached +8.6, +5.3 and +9.5 ps in the flow's own report, one of them
without that change. The global placement did not repeat from run to run at a
fixed thread count, and the layout of this run was already 197 ps short after
the clock tree, so most of the miss came from the placement. The change is
kept because it stops the padding of paths that are short of setup, but this
run does not show its gain.
