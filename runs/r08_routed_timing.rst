Run 8: routed timing read as sign-off reads it
==============================================

The flow's own timing of the routed layout read 50 to 60 ps below sign-off's
up to run 7, so the ECO repaired what sign-off did not see. On the final
database of run 5 the causes were taken out one at a time, with the setup slack
in ``func`` at the slow corner and the hold slack at the fast one (ps):

.. list-table::
   :header-rows: 1

   * - step on run 5's final layout
     - setup, SS
     - hold, FF
   * - flow as it was
     - -84.9
     - +2.3
   * - the layout tool's sign-off aim ended
     - -29.1
     - +10.6
   * - constraints read again once the parasitics are in
     - -22.6
     - +10.6
   * - one corner in the session
     - -22.5
     - +10.7
   * - sign-off
     - -22.8
     - +10.7

The placement stage sets the layout tool's sign-off aim, a late-data share of
1.04 and a coupling factor of 2. It is stored in the database, so it stayed in
force through the ECO and final stages on top of the extracted wires. The
stages also read the constraints before any parasitics, so the mean clock
arrival that the port budgets count from was taken without wires. Last, the
layout tool's own extraction gave 9% more wire capacitance than OpenROAD's,
and up to 23% more on the SRAM read nets. The routed stages now extract the
routed DEF with OpenROAD and the kit's rules and per-cut via resistances (the
resulting SPEF equals sign-off's but for its header), end the aim, read the
constraints again after the SPEF, and repair setup at the slow corner and hold
at the fast one from that file (commits 90913d0 and f0e5283). The layout check
judges the routed slack with no excuse, and the project's own pending row for
the gap is gone (commit 7f3741d).

The table below puts both figures of one layout side by side: the flow of
commit 0041510 (the RTL of run 6, the floorplan of run 7) through the final
stage, ``make timing-report`` on it (one mode and corner a session) and
sign-off's ``slack`` group on the same layout. Endpoint figures compare each of
the flow's 20 worst endpoints with sign-off's slack at the same endpoint.
Slack in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
     - of the 20 worst, shared (setup, hold)
     - largest endpoint difference (setup, hold)
   * - func
     - slow
     - 54.88
     - 57.02
     - 28.58
     - 28.59
     - 18, 20
     - 6.16, 0.03
   * - func
     - typical
     - 160.62
     - 159.97
     - 15.36
     - 15.34
     - 19, 19
     - 2.18, 0.62
   * - func
     - fast
     - 202.67
     - 202.78
     - 8.83
     - 8.87
     - 19, 20
     - 2.64, 0.07
   * - shift
     - slow
     - 343.81
     - 348.13
     - 28.58
     - 28.59
     - 19, 20
     - 12.20, 0.03
   * - shift
     - typical
     - 466.19
     - 469.17
     - 15.36
     - 15.34
     - 18, 19
     - 8.48, 0.62
   * - shift
     - fast
     - 527.09
     - 527.10
     - 8.83
     - 8.87
     - 20, 20
     - 2.58, 0.07

The 20 worst setup endpoints in ``func`` at the slow corner, flow against
sign-off::

       54.88    61.04  u_mac.s3_high[1216]$_DFF_P_/D
       56.99    57.02  u_mac.s3_high[208]$_DFF_P_/D
       60.52    60.57  u_mac.s3_low[559]$_DFF_P_/D
       63.24    63.29  u_mac.s3_low[558]$_DFF_P_/D
       64.09    64.13  u_mac.s3_high[1104]$_DFF_P_/D
       64.27    64.21  u_mac.s3_high[992]$_DFF_P_/D
       65.88    65.84  u_mac.s3_low[166]$_DFF_P_/D
       67.47    71.70  u_mac.s3_high[1062]$_DFF_P_/D
       67.75    68.12  u_mac.s3_high[544]$_DFF_P_/D
       68.12    68.20  u_mac.s3_high[1650]$_DFF_P_/D
       68.41    68.36  u_mac.s3_high[993]$_DFF_P_/D
       68.88    68.84  u_mac.s3_high[1007]$_DFF_P_/D
       69.14    69.34  u_mac.s3_high[1132]$_DFF_P_/D
       69.53    69.58  u_mac.s3_high[418]$_DFF_P_/D
       69.68    69.63  u_mac.s3_high[1496]$_DFF_P_/D
       69.80    69.84  u_mac.s5_offset[269]$_DFF_P_/D
       70.05    70.01  u_mac.s3_high[1006]$_DFF_P_/D
       70.24    70.26  u_mac.s5_offset[262]$_DFF_P_/D
       70.27    70.29  u_mac.s5_offset[260]$_DFF_P_/D
       70.35    70.73  u_mac.s3_high[545]$_DFF_P_/D

Worst slack agrees within 4.3 ps in every mode and corner, and hold within
0.04 ps. Single endpoints differ by up to 12.2 ps, always with the flow on
the pessimistic side: the layout tool takes the unconditional arc of the full
adders where sign-off's timer takes the conditional ones, and one crossing
endpoint in ``shift`` reads 11 ps worse. Neither was traced further.

Sign-off ran ``slack`` and ``electrical`` on this layout::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.714 setup_slack_ns=0.057017 hold_slack_ns=0.008872

Input port groups. ``make port-slack`` on the same layout gives the worst
setup slack at the slow corner from each group of input ports to its first
register. Every group has more than 30 ps.

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - cells on the path
     - endpoint
   * - ``s_pix_*``
     - 74.1
     - 12
     - ``u_pix_in.credits[3]``
   * - ``m_pix_tready``
     - 95.0
     - 8
     - ``u_out.tail[3]``
   * - ``s_fetch_*``
     - 133.6
     - 6
     - ``u_fetch.beat_data[105]``
   * - ``rst_n``
     - 200.3
     - 5
     - ``core_rst_n``
   * - ``apb_*``
     - 1818.3
     - 12
     - ``u_apb.clear_mask[3]``
   * - ``presetn``
     - 2340.0
     - 3
     - ``apb_rst_n``
   * - ``scan_in*`` (``shift``)
     - 5576.7
     - 5
     - ``u_colbasis.g_lane[0].g_bank[6].word[116]`` (SI)

``scan_en`` is held by case analysis in both modes and has no timed path.
``pix_accept``, which runs from the west pins to the counter replicas of all
four SRAM groups, reads 73.9 ps in sign-off (``s_pix_tvalid`` to
``u_colbasis.g_group[0].count[9]``), against 73.5 ps on run 5's layout. Its
three hold buffers (77 ps at the slow corner in run 5) leave it well above
30 ps, so it keeps its single cycle. The route stage still repairs with the sign-off aim in
force, which adds hold buffers that the routed timing then does not need.
