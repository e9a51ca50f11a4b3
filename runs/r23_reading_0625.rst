Run 23: release 2.0.1 timed at 0.625 ns
=======================================

We timed release 2.0.1's layouts as they are under release 3.0's constraints
(``rev3/constraints``, ``clk`` at 0.625 ns, the same uncertainty, derates and
port delays), with ``make rev3-reading`` at commit 79056e8. The layouts were
rebuilt from the repository first, and their final DEF, netlist, SPEF and GDS
matched release 2.0.1's manifest byte for byte. Only the slow corner's setup is
read, in the functional mode. The placed database is timed with the placement
stage's own estimates and ideal clocks; the final one with its extracted
parasitics and the built tree.

.. list-table::
   :header-rows: 1

   * - layout
     - failing endpoints
     - worst (ps)
     - total (ps)
     - groups
   * - placed, estimates, ideal clocks
     - 3,828
     - -141.2
     - -189,054
     - 25
   * - final, extracted, propagated clocks
     - 1,379
     - -47.4
     - -22,075
     - 17

At 0.714 ns the final layout reads +41.1 ps, so the 89 ps taken off the period
leaves the worst path 47 ps short. The placed figure is much worse because the
placement estimate carries the crosstalk terms and the slew share of the
sign-off aim that the later stages drop; on this layout it reads the
column-basis bank mux 141 ps short, and that path does not fail at all once
routed.

Failing groups of the final layout
----------------------------------

Start and end unit of each failing endpoint; for the worst path of each group,
its depth in cells, the shares of its data delay in wires and in stages that
drive more than 8 loads, its data delay and the clock skew (capture less
launch latency, with the common path's pessimism removed). For a port, the
launch latency is the mean arrival that its budget counts from.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - count
     - worst (ps)
     - depth
     - wire
     - fan-out
     - data (ps)
     - skew (ps)
   * - ``s_pix_*``
     - ``u_pix_in``
     - 80
     - -47.4
     - 14
     - 8.0%
     - 0
     - 298.7
     - -46.6
   * - ``s_fetch_*``
     - ``u_fetch``
     - 126
     - -45.4
     - 5
     - 0.4%
     - 0
     - 224.9
     - -48.5
   * - ``m_pix_*``
     - ``u_out``
     - 11
     - -40.1
     - 11
     - 1.1%
     - 0
     - 246.1
     - -49.0
   * - ``u_cdc``
     - ``u_interp``
     - 121
     - -35.8
     - 16
     - 1.4%
     - 11.7%
     - 517.4
     - -39.2
   * - ``u_store``
     - ``u_store`` SRAM
     - 4
     - -35.5
     - 6
     - 6.3%
     - 0
     - 487.2
     - -36.2
   * - ``u_coef``
     - ``u_mac``
     - 274
     - -34.9
     - 17
     - 0.8%
     - 7.3%
     - 517.4
     - -39.2
   * - ``u_coef``
     - ``u_coef``
     - 58
     - -34.5
     - 13
     - 0.3%
     - 6.4%
     - 529.3
     - -12.1
   * - ``u_interp``
     - ``u_interp``
     - 75
     - -33.4
     - 15
     - 0.5%
     - 0
     - 494.5
     - -39.3
   * - ``u_mac``
     - ``u_mac``
     - 376
     - -32.9
     - 18
     - 0.5%
     - 6.4%
     - 546.1
     - -13.9
   * - ``s_pix_*``
     - ``u_colbasis``
     - 44
     - -32.4
     - 14
     - 13.1%
     - 9.2%
     - 273.6
     - -50.0
   * - ``u_colbasis``
     - ``u_mac``
     - 184
     - -28.1
     - 17
     - 1.0%
     - 6.1%
     - 512.9
     - -36.6
   * - ``u_pix_in``
     - ``u_interp``
     - 17
     - -16.8
     - 16
     - 1.0%
     - 6.8%
     - 496.0
     - -35.4
   * - ``u_fetch``
     - ``u_colbasis`` SRAM
     - 4
     - -15.0
     - 6
     - 18.6%
     - 0
     - 463.7
     - -40.5
   * - ``u_store``
     - ``u_store``
     - 1
     - -10.1
     - 16
     - 1.1%
     - 6.0%
     - 504.5
     - -5.4
   * - ``u_pix_in``
     - ``u_coef``
     - 1
     - -8.8
     - 10
     - 1.5%
     - 0
     - 473.0
     - -34.4
   * - ``u_store``
     - ``u_store`` clock gate
     - 1
     - -6.0
     - 13
     - 5.7%
     - 0
     - 392.8
     - -84.7
   * - ``u_fetch``
     - ``u_fetch``
     - 2
     - -2.1
     - 14
     - 5.1%
     - 5.0%
     - 492.3
     - -15.3

Three things stand out. The paths are deep rather than long: wires take 1% of
the internal paths' delay, and no internal path is more than 36 ps short. The
skew between units is -36 to -50 ps on every path that leaves its unit's clock
branch, because the tree's insertion delay is 363 ps and the 5% early and late
derates on its uncommon part take about a tenth of it; inside one branch, such
as ``u_mac`` to ``u_mac``, it is -14 ps. And the port groups are the worst,
because their budgets count from the mean clock arrival, late-derated, while
their registers capture early-derated.

Port paths
----------

``make port-slack`` under release 3.0's constraints:

::

    mode   group          ports    slack depth  endpoint                          startpoint
    func   s_pix_*           67    -47.4    14  u_pix_in.credits[3]$_DFF_P_/D     s_pix_tvalid
    func   m_pix_tready       1    -40.1    11  u_out.tail[3]$_DFF_P_/D           m_pix_tready
    func   s_fetch_*        132    -45.4     5  u_fetch.beat_data[114]$_DFF_P_/D  s_fetch_tdata[114]
    func   rst_n              1     12.1     4  core_rst_n$_DFF_P_/D              rst_n

``scripts/port_window.tcl`` times each pixel and fetch input to its register,
setup at the slow corner and hold at the fast one, and separates the delay of
the hold padding. Without padding, the setup slack would be S0 and the hold
slack H0:

.. list-table::
   :header-rows: 1

   * - inputs
     - setup (ps)
     - hold (ps)
     - padding, fast (ps)
     - padding, slow (ps)
     - S0 (ps)
     - H0 (ps)
   * - ``s_fetch_*``, 132
     - -45.4 to +40.8
     - +25.1 to +47.3
     - 0 to 80.1
     - 0 to 203.5
     - +30.4 to +162.5
     - -35.3 to +31.9
   * - ``s_pix_*``, 63 read
     - -47.4 to +129.6
     - +23.3 to +61.2
     - 0 to 72.1
     - 0 to 179.7
     - -47.4 to +224.6
     - -25.0 to +61.2
   * - ``m_pix_tready``
     - -40.1
     - +23.6
     - 12.1
     - 27.5
     - -12.6
     - +11.5

The fetch data inputs that need padding are those with H0 near -35 ps, and they
have an S0 near +160 ps. The padding cells give about 2.5 times their fast
delay at the slow corner, so 41 ps at the fast corner (hold with the 6 ps
margin) costs about 105 ps at the slow one, and every such input fits with
about 55 ps to spare. Their routed repair put in 72 to 80 ps at the fast
corner, twice the need, with three or four delay cells each, because at
0.714 ns the setup guard of the repair had room to spare. The inputs with no
padding (``s_fetch_tuser``, ``s_fetch_tvalid``, four data bits) already hold
by 25 to 32 ps. The pixel-in data inputs are the same case. The pixel-in
control inputs (``s_pix_tvalid``, ``s_pix_tuser``, ``s_pix_tlast``) need no
padding, and are short of setup by their logic: 25 to 47 ps before any
padding.

Conclusion
----------

Release 2.0.1's layout misses 0.625 ns by 47 ps. Seven groups need the RTL
(the pixel inputs, ``m_pix_tready``, the bracket, the MAC, the fraction product,
the coefficient engine), three the flow (the padded fetch and pixel data
inputs, the SRAM write data behind a delay cell, and the skew of the gated
branches), and the design plan's section on release 3.0 takes each in turn.
