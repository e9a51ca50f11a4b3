Run 4: sign-off after the hold-repair change
============================================

The frozen RTL (commit 282ffd2) was laid out again with the flow of commit
63d9be4, whose hold passes keep setup in hand and whose setup repair runs again
behind them. The full sign-off ran with ``--record``, which wrote
``runs/signoff.csv``. 27 checks passed and setup was met at every corner, but
``electrical`` failed::

    FAIL  electrical   fail port_buffers: 38 ports meet logic with no buffer or pad
                       between: s_fetch_tdata[101], s_fetch_tdata[108], ... and 33 more

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup slack, func, SS / TT / FF (ps)
     - -25.7 / +75.7 / +125.2
     - +12.3 / +102.6 / +148.0
   * - hold slack, func and shift, SS / FF (ps)
     - +27.6 / +9.7
     - +30.8 / +10.9
   * - ports without a buffer
     - none
     - 38
   * - clock skew, clock slew
     - 20.9 ps, 30.6 ps
     - 22.7 ps, 29.3 ps
   * - power, static drop
     - 81.9 mW, 0.30%
     - 81.3 mW, 0.35%
   * - placed cells, utilization after routing
     - 100,695, 70.5%
     - 101,235, 70.5%

Diagnosis. The setup repair added behind the hold passes may take buffers out,
and on the setup-critical fetch inputs it took out 38 of the port buffers that
placement had put in. The flow's own report after routing read -38.8 ps on
this layout, 51 ps below sign-off's figure.

Fix. Setup repair after placement now removes no buffer (commit after
63d9be4). Run 5 tests it.

Not checked here: the DRC deck sampled its windows only, and the SRAM paths
rest on a typical-only view with a 10% derate.
