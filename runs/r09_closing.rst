Run 9: closing layout, signed off
=================================

The layout of run 9 holds every change since run 5: the registered fetch beat
(run 6), the mirrored south SRAM row (run 7), the mended grid with its stack
check, the routed stages timed as sign-off times them (run 8), and the 50 ps
clock-path slew limit with the tree built to 42 ps (commit 1807f8a). It was
built by ``make final views`` in a clean checkout of commit 88d98d4 at 8
threads, and its placed, routed and final DEF and its netlist equal, to the
byte, those of an earlier build of commit 2914967 in another folder. Sign-off
ran with ``--record`` on commit ef2ee73, which adds the committed hand-off
views, and renewed ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    figures: setup_slack_ns=0.011342 hold_slack_ns=0.010166 power_mw=83.022
    SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

.. image:: r09_layout.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 9
   * - setup slack, func, SS / TT / FF (ps)
     - -22.8 / +77.2 / +127.2
     - +11.3 / +135.7 / +183.2
   * - hold slack, func and shift, SS / FF (ps)
     - +30.3 / +10.7
     - +30.7 / +10.2
   * - worst setup path at SS
     - ``s_fetch_tdata[6]`` to ``u_fetch.slot_stale[4]``
     - ``u_coef.s2_coef[236]`` to ``u_mac.s3_high[1258]``
   * - clock skew, register clock slew (sign-off, TT)
     - 18.6 ps, 30.4 ps
     - 20.5 ps, 23.9 ps
   * - power, static drop VDD / VSS
     - 80.9 mW, 0.30% / 0.30%
     - 83.0 mW, 0.30% / 0.27%
   * - missing M5 to M8 via stacks
     - 29
     - 0
   * - synthesized cells, placed cells, utilization after routing
     - 72,915, 101,829, 70.5%
     - 73,707, 102,139, 70.8%
   * - coverage lines / branches, mutants caught
     - 99.6% / 98.2%, 28 of 30
     - 99.6% / 98.3%, 30 of 30

Setup at the slow corner fell from +57.0 ps in run 8 to +11.3 ps. Run 8 had
neither the slew limit nor the tree built to it. With them, the mean ``clk``
insertion at SS is 318.8 ps (284.6 ps in run 5), the placement differs,
since placement reads the constraints, and the 20 worst endpoints are all the
coefficient and basis fan-out into the MAC array's third stage and its offset
sums. Which of the two moved these paths was not measured apart. The margin
is small and positive at every corner, and no margin of the plan was given up
for it: hold is repaired to the same margins, and sign-off reads +10.2 ps of
hold at FF.

Own checks on the same layout (``make rule-check abstract-check sram-check
vt-check clock-check scan-sim reset-x floorplan-check``)::

    clock_wire_beyond_pin_access 0, shapes_near_reserved_tracks 0, unpadded_cells 0
    ABSTRACT CHECK PASS   uncovered_shapes 0 (of 4210473), pin_mismatches 0 (of 390)
    SRAM CHECK PASS       sram_mismatches 0 (of 20 SRAM instances)
    VT CHECK PASS         SLVT on 18.6% of 102139 cells, limit 35%
    clk skew 29.0 / 23.5 / 20.8 ps at SS / TT / FF, worst clock-path slew 45.1 ps (limit 50)
    SCAN SHIFT PASS       16 chains, 1050 cycles
    RESET X PASS

The floorplan check failed once on this layout, because it still expected
every SRAM upright. It now expects each row's read pins to face the band
(commit a7222ff) and passes. The timing models and ``make model-check`` are
taken up in the release record.

Flow against sign-off on this layout (``make timing-report`` beside
sign-off's reports, slack in ps):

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
     - 11.40
     - 11.34
     - 30.74
     - 30.74
     - 20, 19
     - 4.51, 0.04
   * - func
     - typical
     - 135.10
     - 135.66
     - 16.31
     - 16.32
     - 13, 20
     - 2.56, 0.03
   * - func
     - fast
     - 183.01
     - 183.19
     - 10.18
     - 10.17
     - 19, 20
     - 2.39, 0.01
   * - shift
     - slow
     - 379.58
     - 383.32
     - 30.74
     - 30.74
     - 18, 19
     - 12.06, 0.04
   * - shift
     - typical
     - 472.30
     - 474.58
     - 16.31
     - 16.32
     - 18, 20
     - 8.13, 0.03
   * - shift
     - fast
     - 523.68
     - 523.67
     - 10.18
     - 10.17
     - 19, 20
     - 2.31, 0.01

The 20 worst setup endpoints in ``func`` at the slow corner, flow against
sign-off::

       11.40    11.34  u_mac.s3_high[1258]$_DFF_P_/D
       13.73    14.18  u_mac.s3_high[1202]$_DFF_P_/D
       14.22    14.36  u_mac.s3_high[1636]$_DFF_P_/D
       15.81    15.86  u_mac.s3_high[894]$_DFF_P_/D
       16.27    20.78  u_mac.s3_high[1650]$_DFF_P_/D
       17.95    17.98  u_mac.s3_high[1132]$_DFF_P_/D
       18.63    18.71  u_mac.s3_high[12]$_DFF_P_/D
       19.27    19.30  u_mac.s3_high[628]$_DFF_P_/D
       19.33    19.34  u_mac.s5_offset[174]$_DFF_P_/D
       19.79    20.04  u_mac.s3_high[1090]$_DFF_P_/D
       19.92    19.93  u_mac.s5_offset[175]$_DFF_P_/D
       19.94    19.95  u_mac.s5_offset[176]$_DFF_P_/D
       20.09    20.10  u_mac.s5_offset[173]$_DFF_P_/D
       20.18    20.19  u_mac.s5_offset[177]$_DFF_P_/D
       20.40    20.40  u_mac.s5_offset[178]$_DFF_P_/D
       20.61    21.00  u_mac.s3_high[1119]$_DFF_P_/D
       20.72    20.75  u_mac.s5_offset[169]$_DFF_P_/D
       20.88    20.91  u_mac.s3_high[852]$_DFF_P_/D
       21.15    21.18  u_mac.s5_offset[170]$_DFF_P_/D
       21.25    21.28  u_mac.s5_offset[172]$_DFF_P_/D

Input port groups at the slow corner (``make port-slack``): ``s_pix_*``
+34.9 ps (``s_pix_tuser`` to ``u_pix_in.ev_weights_late``, 15 cells),
``m_pix_tready`` +74.0, ``s_fetch_*`` +77.0, ``rst_n`` +163.8, ``apb_*``
+1803.4, ``presetn`` +2335.2 and ``scan_in*`` in ``shift`` +5546.1. Every group
has more than 30 ps. ``scan_en`` is held in both modes.

Reading the layout. The unit picture and the M6 and M7 map of the global
route follow. Both rows' read data now enter the band: lane 1's read nets
are 42.2 mm long (65.0 mm in run 5), and 16% of their M6 wire lies in full
GCells (39%). The basis buses of both lanes run 28.9 and 29.0 mm, 1.18 and
1.19 times the span of their pins, from 120 registers each in the band into
3,888 and 3,883 MAC cells in the central cross, half on M6 and M7. The
coefficient fan-out runs 19.0 mm, 1.16 times its span, mostly on M2 to M4.
Neither shows a detour. M6 carries 27.9% of the four tracks in five that
remain, M7 18.2%, and the clock trunk 0.55% and 0.58% of them. 25 M6 GCells
exceed their capacity by one track, none on M7, and detailed routing left no
violation. The largest full M6 area left (906 GCells at x = 71 to 106 um,
y = 207 to 229 um) lies over the tops of the north-west SRAMs, where their
address, enable and write-data pins meet the north edge.

.. image:: r09_units.png
   :width: 480

.. image:: r09_congestion_m6_m7.png
   :width: 640
