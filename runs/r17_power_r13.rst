Run 17: where the power of release 1.3 goes
===========================================

Release 1.3 reads 83.072 mW at sign-off: the typical corner, mode ``func``,
``clk`` at 1.4 GHz and ``pclk`` at 200 MHz, with the activity of the bench's
whole workload run annotated on every pin of the routed netlist. This run
splits that figure by class of cell, by unit and over the enable registers,
and measures how often each enable is true in the same workload. It changes
no layout, flow script, constraint or RTL. The figures are the ground on which
release 2.0 is planned, which must reach 78.0 mW and 14,000 um2 of standard
cells from release 1.3's 83.07 mW and 14,778.6 um2.

What was measured
-----------------

Power is sign-off's own per-instance table of release 1.3 from the release run
(run 16), with the layout, parasitics and activity that it read. The working
build's ``build/signoff/dmu_eco3`` holds the same table to the byte, and the
targets below read that folder by default. The table holds internal,
switching and leakage power of every instance. Its sum is 83.0720 mW, which is
sign-off's reported total, and its internal (53.653 mW), switching
(26.580 mW) and leakage (2.839 mW) parts equal those of the report.

Cells are classed by what the routed netlist says of them:

* The clock tree is every buffer and inverter on a net reached from ``clk``
  or ``pclk`` through buffers, inverters and clock gates, and the clock gates
  themselves. That is the 1,041 ``clkbuf_*`` cells of the tree builder (869 of
  them drive register clock pins) and 22 ICG cells (20 SRAM gates, the MAC
  gate and the coefficient engine gate). No repair buffer sits on a clock net.
* A register is a flop whose clock pin is on such a net: 15,190 unit
  registers, ``core_rst_n`` and ``apb_rst_n`` at the top, and
  ``spare_c061_flop0``, which holds ``u_apb.irq_enable_loaded`` since ECO 3.
  The 175 unused spare flops have no clock.
* The layout stages name the cells that their repairs add, and the DEF marks
  each of them ``+ SOURCE TIMING``: ``hold<N>`` for hold repair,
  ``rebuffer<N>`` for setup repair (BUF, INV and CKINVDC cells),
  ``load_slew<N>`` and ``max_length<N>`` for slew and wire length, and
  ``input<N>`` and ``output<N>`` for the port buffers. The timing repair after
  placement also writes logic gates named ``remap<N>`` (485 cells,
  0.194 mW), which count as logic, as do ECO 1's ``eco1_*`` cells. Tie cells
  that repair split off carry the name of their register with a suffix
  (209 cells). The scan stitch adds ``scan_en_buf_*``, ``scan_out_buf_*``
  and the chain's head and tail gates. Synthesis names its cells ``_<N>_``,
  and every cell of a unit keeps the unit's prefix.
* Fillers, decaps and taps (``FILLER_*``, ``ECO1_FILLER_*``,
  ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``, 147,544 cells) have no power in
  the table and no standard-cell area, and are left out.

The script stops on an instance whose name fits none of these kinds, so a new
naming of the flow is seen at once.

Register clock pins
~~~~~~~~~~~~~~~~~~~

The clock pin's share of each register was measured with the timer. OpenROAD
reads the same typical libraries, sign-off's layout database, its typical
SPEF, port constraints and activity file, and takes every register's power as
is. It then holds every other signal pin of the registers (D, SI, SE, QN) at
its duty with no toggles and takes the internal power again, which is that of
the clock pin alone. The session reads the registers at 32.8545 mW, as
sign-off does, and no register differs by more than 1e-12 W. The kit's table
for SDFHx1 at 20 ps of clock slew gives 0.95 to 1.25 fJ a cycle by state,
1.3 to 1.75 uW at 1.4 GHz, which brackets the 1.72 uW that the timer gives a
capture register of ``u_colbasis``. The switching power of the clock nets,
which includes the charge of the register clock pins, stays with the tree.

Units
~~~~~

A cell is in the unit of its ``u_*`` prefix. A cell without one takes the
unit with most input pins among the cells that it drives, those cells being
resolved first, so a chain of hold or repair buffers goes with the register
or logic at its end. A cell that drives only ports or nothing takes the unit
of the cells that drive it. Of the 87,972 cells without a prefix, 3,087 drive
cells of more than one unit, and each took the unit with most pins. The two
reset registers and the cells that only they decide are ``top``. The 1,129
unused spares and a tie cell with 16 unconnected buffers are ``none``.

Enable activity
~~~~~~~~~~~~~~~

The enable registers and their groups come from the synthesis netlist of
release 1.3 (``build/dmu_eco3/synth.v``): 6,746 registers named
``$_DFFE_PP_`` in 80 groups, a group being the name with its bit indices
removed. The layout holds 6,745 of them under that name, and the last is
``spare_c061_flop0``.

The simulator compiles the locked bench with release 1.3's RTL (the patched
copy that ECO 3's build makes in ``build/dmu_eco3/src``) and a probe,
``scripts/enable_probe.sv``, that is bound into the bench and reads each
enable by hierarchical reference. The enable of each group is the condition
under which its ``always_ff`` assigns it, the reset branch included, for each
index where the RTL indexes it (lane and bank, slot, entry, copy, half, word).
At every rising edge of the group's clock the probe counts the enable before
the registers update. It also counts a cycle in which a register changed while
its enable was low, and the script fails on any such cycle and on any group
whose register count differs from the netlist's. No group missed, and every
count matches. The run covers the whole workload test as sign-off's activity
does: 70,284 ``clk`` and 10,036 ``pclk`` cycles (sign-off's probe counted
70,283 ``clk`` periods).

Commands
~~~~~~~~

With ``flow/power.mk`` included, and ``POWER_CONFIG`` naming another sign-off
folder of release 1.3 where needed (the release run's folder gave the same
tables)::

    make enable-activity     # a few seconds, build/power/enable_activity
    make power-classes       # about 3 minutes, build/power/build-signoff-dmu_eco3

    ENABLE ACTIVITY PASS: 80 groups, 6746 registers, 70284 clk cycles, 10036 pclk cycles
    POWER SPLIT 15368 registers, 61416 pins held
    ICG POWER ICGx1_ASAP7_75t_L: 221 gates, clock pin 0.002209 pF
    POWER CLASSES PASS: 83.072 mW in 8 classes, sign-off 83.072 mW, 79 enable groups, 10 gating candidates

The simulator's call is ``tools/hooks/enable_activity.sh``. Both sign-off
folders gave the same tables.

Power by class
--------------

Leakage is a column of its own. The register clock pins and the register data
are the same 15,193 cells, whose area is counted once, in the data row. The
register data row holds the rest of the registers' power: D and output
internal power, the switching of their output nets, and their leakage.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - clock tree
     - 1,063
     - 188.6
     - 4.727
     - 7.485
     - 0.003
     - 12.215
     - 14.7%
   * - register clock pins
     - (15,193)
     -
     - 22.514
     - 0
     - 0
     - 22.514
     - 27.1%
   * - register data
     - 15,193
     - 5,582.5
     - 6.666
     - 3.633
     - 0.041
     - 10.340
     - 12.4%
   * - combinational logic
     - 57,529
     - 6,653.4
     - 7.995
     - 8.719
     - 0.098
     - 16.813
     - 20.2%
   * - hold buffers
     - 15,138
     - 1,206.8
     - 2.010
     - 0.686
     - 0.026
     - 2.722
     - 3.3%
   * - setup, slew and port buffers
     - 13,068
     - 988.1
     - 1.487
     - 5.738
     - 0.091
     - 7.316
     - 8.8%
   * - SRAMs
     - 20
     - 28,089.6
     - 8.254
     - 0.318
     - 2.578
     - 11.150
     - 13.4%
   * - scan, spare and tie cells
     - 1,404
     - 159.2
     - 0
     - 0
     - 0.002
     - 0.002
     - 0.0%
   * - all
     - 103,415
     - 42,868.2
     - 53.653
     - 26.580
     - 2.839
     - 83.072
     - 100%

The standard cells take 14,778.6 um2, sign-off's figure. The setup, slew and
port buffers are 12,184 ``rebuffer`` cells (6.700 mW), 519 ``load_slew``
(0.480 mW), 27 ``max_length`` (0.004 mW), 234 ``input`` (0.061 mW) and 104
``output`` (0.071 mW). The 869 leaf buffers take 9.566 mW of the tree's
12.215 mW. Of the 15,193 register clock pins, 8,111 are on the free-running
``clk``, 6,694 behind a clock gate (the MAC gate and the coefficient engine
gate) and 388 on ``pclk``.

Clock and registers together take 45.1 mW, 54% of the block: 12.2 mW in the
tree, 22.5 mW in the register clock pins and 10.3 mW in everything else that
registers do. The clock pins alone take more than twice the rest of the
registers' power.

Power by unit
-------------

Each column is the unit's internal and switching power in that class (mW),
with leakage apart. The scan, spare and tie cells have no dynamic power and
no column.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - um2
     - clock tree
     - reg. clock pins
     - reg. data
     - logic
     - hold buf.
     - setup, port buf.
     - SRAMs
     - leakage
     - total (mW)
     - share
   * - ``u_mac``
     - 40,321
     - 5,790.1
     - 4.059
     - 7.557
     - 6.779
     - 11.858
     - 0.941
     - 3.419
     - 0
     - 0.088
     - 34.700
     - 41.8%
   * - ``u_colbasis``
     - 18,966
     - 25,016.9
     - 2.875
     - 4.812
     - 1.092
     - 0.888
     - 0.543
     - 1.557
     - 7.564
     - 2.133
     - 21.466
     - 25.8%
   * - ``u_interp``
     - 12,956
     - 1,906.8
     - 1.566
     - 3.002
     - 1.547
     - 2.964
     - 0.308
     - 1.119
     - 0
     - 0.039
     - 10.546
     - 12.7%
   * - ``u_coef``
     - 13,051
     - 1,908.9
     - 1.263
     - 1.993
     - 0.323
     - 0.594
     - 0.388
     - 0.366
     - 0
     - 0.020
     - 4.947
     - 6.0%
   * - ``u_store``
     - 5,422
     - 6,294.4
     - 0.593
     - 1.288
     - 0.059
     - 0.046
     - 0.148
     - 0.129
     - 1.008
     - 0.533
     - 3.803
     - 4.6%
   * - ``u_out``
     - 3,012
     - 510.4
     - 0.547
     - 1.214
     - 0.162
     - 0.203
     - 0.089
     - 0.356
     - 0
     - 0.005
     - 2.577
     - 3.1%
   * - ``u_fetch``
     - 3,756
     - 584.5
     - 0.696
     - 1.442
     - 0.058
     - 0.017
     - 0.057
     - 0.049
     - 0
     - 0.008
     - 2.327
     - 2.8%
   * - ``u_pix_in``
     - 1,697
     - 227.0
     - 0.188
     - 0.486
     - 0.280
     - 0.098
     - 0.212
     - 0.208
     - 0
     - 0.007
     - 1.478
     - 1.8%
   * - ``u_cdc``
     - 1,462
     - 233.1
     - 0.371
     - 0.621
     - 0
     - 0.046
     - 0.009
     - 0.022
     - 0
     - 0.004
     - 1.073
     - 1.3%
   * - ``u_apb``
     - 1,594
     - 248.0
     - 0.054
     - 0.097
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0.001
     - 0.152
     - 0.2%
   * - top
     - 32
     - 3.6
     - 0
     - 0.002
     - 0
     - 0
     - 0.001
     - 0
     - 0
     - 0.000
     - 0.003
     - 0.0%
   * - none
     - 1,146
     - 144.4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.001
     - 0.001
     - 0.0%

The MAC takes 41.8% of the block. All but 3 of its 5,043 registers sit
behind its own clock gate, its logic takes 11.9 mW, and it holds no enable
register. The column-basis unit is next, with the SRAMs' 7.6 mW and the
capture registers' clock pins.

Enable registers
----------------

The bench holds ``rst_n`` low for about the first 70 cycles of ``clk``, and
every register with a synchronous reset is enabled then, so 0.10% is the
floor of such a group. Indexed groups by index, in % of their clock's cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - group (enable)
     - enabled, by index
   * - ``u_colbasis.g_lane.g_bank.word``, ``word_part`` (``read_done``)
     - bank 0 13.50, banks 1 to 6 12.38, bank 7 6.19, in both lanes. Bank 7
       holds the last 128 of a line's 1,920 pixel pairs.
   * - ``u_colbasis.g_group.count`` (``pix_accept``)
     - 92.98 in each of the four groups
   * - ``u_out.entry`` (write at the tail)
     - entry 0 92.88, entries 1 to 9 0. The workload's sink is always ready,
       so the FIFO never holds a beat and its tail stays at entry 0.
   * - ``u_fetch.slot_*`` (slot written)
     - slot 0 94.35, slots 1 and 2 2.55. A slot is written whenever
       ``tready`` was high, valid or not, and the pointer moves only on a beat.
   * - ``u_store.capture`` (read pending)
     - SRAM 0 11.66, 1 10.24, 2 0.73, 3 0.64
   * - ``u_coef.first_set``, ``next_set`` (product word)
     - 0.050 and 5.76 in each of words 0 to 3, per ``clk`` cycle, while the
       engine clock runs in 34.89% of them
   * - ``u_cdc.cfg_*`` (copy loaded)
     - copy 0 never, copy 1 once (0.0014)
   * - ``u_store.half_tag``, ``weights_done``, ``row_present`` (half released or written)
     - 0.10 and 0.10, 0.11 and 0.10, and 0.101 to 0.104 over the 64 rows
   * - ``u_apb.shadow_level``, ``shadow_recip`` (register written)
     - 0.12 for each of the five levels and four reciprocals, per ``pclk`` cycle

Every group follows, largest first. The clock column names the clock of the
group's clock pins, with "(gate)" behind the coefficient engine gate. The
clock share is the clock pins' part of the group's power. The feedback column
is the power of the gate that holds each register when its enable is low (the
first gate behind D, past buffers, that reads the register's own output
through at most three buffers or inverters), with any inverter that only it
reads. Such a gate was found for 6,334 of the 6,745 registers. The saving is
explained in the next section. It is left out behind the engine gate, whose
clock pins already rest with the engine.

======================================  ====  ==========  =====  =======  ===========  =====================  =========
group                                   regs  clock       mW     clock %  feedback mW  enabled % of cycles    saving mW
======================================  ====  ==========  =====  =======  ===========  =====================  =========
``u_colbasis.g_lane.g_bank.word``       1920  clk         3.709  88       0.098        11.75 (6.19 to 13.50)  2.950
``u_out.entry``                         620   clk         1.168  92       0.020        9.29 (0.00 to 92.88)   0.984
``u_colbasis.g_lane.g_bank.word_part``  512   clk         0.959  91       0.024        11.75 (6.19 to 13.50)  0.785
``u_store.capture``                     512   clk         0.905  95       0.011        5.82 (0.64 to 11.66)   0.817
``u_coef.s2_coef``                      480   clk         0.875  95       0.004        5.80                   0.782
``u_fetch.slot_data``                   384   clk         0.676  98       0.004        33.15 (2.55 to 94.35)  0.439
``u_coef.next_set``                     480   clk (gate)  0.315  85       0.011        5.76
``u_coef.first_set``                    480   clk (gate)  0.271  99       0.000        0.050
``u_store.buffer_data``                 128   clk         0.239  93       0.004        99.99                  0.001
``u_cdc.cfg_recip``                     128   clk         0.225  100      0.000        0.001                  0.223
``u_out.m_pix_tdata``                   64    clk         0.177  58       0.055        92.98                  0.059
``u_cdc.cfg_level``                     100   clk         0.176  100      0.000        0.001                  0.174
``u_coef.basis_current``                96    clk         0.154  100      0.000        0.048                  0.152
``u_store.row_present``                 64    clk         0.110  100      0.000        0.10                   -0.025
``u_colbasis.g_group.count``            44    clk         0.102  69       0.009        92.98                  0.002
``u_fetch.slot_line``                   36    clk         0.064  98       0.000        33.15 (2.55 to 94.35)  0.041
``u_fetch.slot_last_word``              36    clk         0.063  100      0.000        33.15 (2.55 to 94.35)  0.041
``u_coef.basis_next``                   96    clk (gate)  0.054  99       0.000        0.050
``u_cdc.cfg_height``                    24    clk         0.042  100      0.000        0.001                  0.042
``u_cdc.cfg_width``                     24    clk         0.042  100      0.000        0.001                  0.042
``u_store.half_tag``                    18    clk         0.032  100      0.000        0.10                   0.027
``u_pix_in.pair_count``                 11    clk         0.026  69       0.002        92.98                  0.000
``u_fetch.word``                        12    clk         0.021  97       0.000        99.99                  -0.003
``u_cdc.cfg_newest_width``              12    clk         0.021  100      0.000        0.001                  0.019
``u_pix_in.frame_height``               12    clk         0.021  100      0.000        0.10                   0.020
``u_pix_in.frame_width``                12    clk         0.021  100      0.000        0.10                   0.020
``u_fetch.last_word``                   12    clk         0.021  100      0.000        92.48                  -0.002
``u_pix_in.line``                       12    clk         0.020  100      0.000        0.15                   0.018
``u_pix_in.pos_next_line``              12    clk         0.020  100      0.000        0.15                   0.018
``u_store.buffer_tag``                  9     clk         0.016  95       0.000        99.99                  0.000
``u_apb.shadow_recip``                  64    pclk        0.016  99       0.000        0.12                   0.015
``u_apb.xfer_recip``                    64    pclk        0.016  99       0.000        0.12                   0.016
``u_coef.next_addr``                    9     clk         0.016  90       0.000        28.83                  0.008
``u_store.buffer_addr``                 9     clk         0.016  97       0.000        99.99                  0.000
``u_apb.shadow_level``                  50    pclk        0.013  99       0.000        0.12                   0.011
``u_apb.xfer_level``                    50    pclk        0.013  99       0.000        0.12                   0.012
``u_fetch.slot_frame``                  6     clk         0.011  98       0.000        33.15 (2.55 to 94.35)  0.007
``u_fetch.slot_user``                   6     clk         0.010  100      0.000        33.15 (2.55 to 94.35)  0.007
``u_apb.apb_prdata``                    32    pclk        0.008  99       0.000        2.14                   0.007
``u_fetch.read_slot``                   3     clk         0.007  90       0.000        7.75                   0.004
``u_coef.next_left``                    3     clk         0.006  79       0.000        28.93                  0.001
``u_fetch.write_slot``                  3     clk         0.006  92       0.000        7.75                   0.003
``u_fetch.slot_last``                   3     clk         0.005  100      0.000        33.15 (2.55 to 94.35)  0.003
``u_store.capture_select``              2     clk         0.005  100      0.000        23.28                  0.001
``u_cdc.cfg_enable``                    2     clk         0.004  100      0.000        0.001                  0.004
``u_fetch.state``                       2     clk         0.004  100      0.000        0.11                   0.001
``u_pix_in.pos_frame``                  2     clk         0.003  100      0.000        0.10                   0.003
``u_store.weights_done``                2     clk         0.003  100      0.000        0.10                   -0.001
``u_apb.xfer_width``                    12    pclk        0.003  99       0.000        0.12                   0.003
``u_apb.shadow_width``                  12    pclk        0.003  99       0.000        0.12                   0.003
``u_apb.shadow_height``                 12    pclk        0.003  99       0.000        0.12                   0.003
``u_apb.xfer_height``                   12    pclk        0.003  99       0.000        0.12                   0.003
``u_cdc.active_sel``                    1     clk         0.003  100      0.000        0.10                   0.000
``u_cdc.commit_ack``                    1     clk         0.002  100      0.000        99.97                  -0.003
``u_out.m_pix_tuser``                   1     clk         0.002  100      0.000        92.98                  0.000
``u_store.buffer_first``                1     clk         0.002  100      0.000        99.99                  0.000
``u_store.buffer_last``                 1     clk         0.002  100      0.000        99.99                  0.000
``u_out.m_pix_tlast``                   1     clk         0.002  100      0.000        92.98                  0.000
``u_cdc.cfg_valid``                     1     clk         0.002  100      0.000        0.10                   0.000
``u_fetch.checking``                    1     clk         0.002  100      0.000        0.11                   0.000
``u_fetch.writing``                     1     clk         0.002  100      0.000        0.11                   0.000
``u_fetch.loaded``                      1     clk         0.002  100      0.000        5.56                   -0.001
``u_store.current_half``                1     clk         0.002  100      0.000        0.10                   0.000
``u_pix_in.line_open``                  1     clk         0.002  100      0.000        92.98                  -0.003
``u_pix_in.frame_sel``                  1     clk         0.002  100      0.000        0.10                   0.002
``u_pix_in.locked``                     1     clk         0.002  100      0.000        0.10                   0.002
``u_pix_in.line_correct``               1     clk         0.002  100      0.000        0.15                   0.002
``u_pix_in.frame_enable``               1     clk         0.002  100      0.000        0.10                   0.002
``u_cdc.pending``                       1     clk         0.002  100      0.000        0.10                   0.000
``u_pix_in.pos_in_height``              1     clk         0.002  100      0.000        0.15                   0.002
``u_store.buffer_kind``                 1     clk         0.002  100      0.000        99.99                  0.000
``u_apb.clear_mask``                    5     pclk        0.001  99       0.000        0.11                   0.001
``u_apb.irq_enable``                    5     pclk        0.001  99       0.000        0.11                   0.001
``u_apb.commit_req``                    1     pclk        0.000  99       0.000        0.13                   0.000
``u_apb.resend``                        1     pclk        0.000  99       0.000        0.11                   0.000
``u_apb.clear_req``                     1     pclk        0.000  99       0.000        0.11                   0.000
``u_apb.ctrl_enable``                   1     pclk        0.000  99       0.000        0.12                   0.000
``u_apb.xfer_enable``                   1     pclk        0.000  99       0.000        0.12                   0.000
``u_apb.committed``                     1     pclk        0.000  99       0.000        0.12                   0.000
``u_apb.irq_enable_loaded``             1     pclk                                     0.11
======================================  ====  ==========  =====  =======  ===========  =====================  =========

``u_apb.irq_enable_loaded`` is ``spare_c061_flop0`` in the layout, whose
power (a few nW) the groups leave out.

Figures for release 2.0
-----------------------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power (mW)
     - of which clock pins (mW)
   * - enable registers on the free-running ``clk``
     - 5,365
     - 10.034
     - 9.168
   * - of them, ``u_colbasis`` capture registers (``word``, ``word_part``)
     - 2,432
     - 4.668
     - 4.136
   * - enable registers behind the coefficient engine gate
       (``basis_next``, ``first_set``, ``next_set``)
     - 1,056
     - 0.639
     - 0.590
   * - enable registers on ``pclk`` (``u_apb``)
     - 324
     - 0.082
     - 0.081
   * - hold buffers
     - 15,138
     - 2.722
     -
   * - clock tree (1,041 buffers, 22 clock gates)
     - 1,063
     - 12.215
     -
   * - of it, leaf buffers
     - 869
     - 9.566
     -

Gating the enables
------------------

Every enable of the free-running ``clk`` that holds more than 60 registers
is a candidate. Groups with the same enable in the RTL share it and its gates
(``word`` and ``word_part`` share ``read_done``, the six ``slot_*`` groups the
slot write, the five ``cfg_*`` groups the copy load, the six ``buffer_*``
groups ``st_wr_ready``, and the three output registers their load). The
expected saving of one gate per enable and index is:

* the registers' clock-pin power times one less the enable activity of the
  register's own index, measured as above;
* plus the feedback gates, which the gate makes redundant, taken whole. This
  is an upper bound, since where synthesis folded a reset or data term into
  that gate (as the AO32 in front of ``u_apb.irq_enable``) part of it stays;
* less one ICGx1_ASAP7_75t_L for each index. The timer gives its power from
  the kit's typical table, alone in a netlist of its own, with its clock pin
  at ``clk``'s rate and 25 ps of slew, its enable at the index's measured
  activity and toggle rate, and 10 fF on its output. That is 0.58 to 1.54 uW
  of internal power between an enable that is never and always true, and
  1.52 uW more for the tree that charges its 2.2 fF clock pin, so 2.09 to
  3.09 uW a gate. Its output net's switching replaces the leaf net's that
  the registers have today and is left out.

The leaf estimate is the power of today's leaf buffers, shared between their
register sinks in equal parts, times one less the activity. It holds where
the tree builder puts the group's registers under leaves of their own below
the gate. Today 98 leaf buffers (1.136 mW) already drive nothing but
column-basis capture registers, since those lie beside their SRAMs.

.. list-table::
   :header-rows: 1

   * - enable (groups)
     - regs
     - gates
     - enabled
     - clock pins (mW)
     - clock-pin saving (mW)
     - feedback gates (mW, um2)
     - gate cost (mW)
     - saving (mW)
     - leaf estimate (mW)
   * - ``u_colbasis`` ``read_done`` (``word``, ``word_part``)
     - 2,432
     - 16
     - 11.75%
     - 4.136
     - 3.650
     - 0.122, 295.9
     - 0.037
     - 3.735
     - 1.532
   * - ``u_out.entry``
     - 620
     - 10
     - 9.29%
     - 1.079
     - 0.986
     - 0.020, 90.4
     - 0.022
     - 0.984
     - 0.380
   * - ``u_store.capture``
     - 512
     - 4
     - 5.82%
     - 0.864
     - 0.815
     - 0.011, 59.8
     - 0.009
     - 0.817
     - 0.347
   * - ``u_coef.s2_coef``
     - 480
     - 1
     - 5.80%
     - 0.829
     - 0.780
     - 0.004, 16.3
     - 0.002
     - 0.782
     - 0.408
   * - ``u_fetch`` slot write (``slot_*``)
     - 471
     - 3
     - 33.15%
     - 0.810
     - 0.541
     - 0.004, 67.6
     - 0.008
     - 0.538
     - 0.211
   * - ``u_cdc`` copy load (``cfg_*``)
     - 278
     - 2
     - 0.001%
     - 0.488
     - 0.488
     - 0.000, 33.0
     - 0.004
     - 0.484
     - 0.200
   * - ``u_coef.basis_current``
     - 96
     - 1
     - 0.048%
     - 0.154
     - 0.154
     - 0.000, 12.5
     - 0.002
     - 0.152
     - 0.073
   * - ``u_out`` load (``m_pix_tdata``, ``tlast``, ``tuser``)
     - 66
     - 1
     - 92.98%
     - 0.107
     - 0.008
     - 0.055, 13.4
     - 0.003
     - 0.059
     - 0.003
   * - ``u_store`` ``st_wr_ready`` (``buffer_*``)
     - 149
     - 1
     - 99.99%
     - 0.258
     - 0.000
     - 0.004, 14.1
     - 0.003
     - 0.001
     - 0
   * - ``u_store.row_present``
     - 64
     - 64
     - 0.10%
     - 0.110
     - 0.109
     - 0.000, 10.2
     - 0.134
     - -0.025
     - 0.041

The first eight enables, with 38 gates, save 7.55 mW by this estimate, and
up to 3.15 mW more in leaf buffers, against the 5.07 mW that release 2.0 must
find. The column-basis capture alone saves 3.7 mW, and 5.3 mW with its
leaves. Their feedback gates take 589 um2 at most, and 38 ICGx1 add 10.0 um2.
The write buffer of the store is enabled in every cycle and gains nothing,
and ``row_present`` has an enable for each of its 64 bits, so a gate costs
more than it saves.

The coefficient engine's 1,056 registers already rest with the engine gate,
which is open in 34.89% of the cycles, while ``first_set`` and ``basis_next``
are enabled in 0.05% and ``next_set`` in 5.76%. A gate per set word and one
for the row basis would save about 0.55 mW more by the same method (clock
pins times one less the enable activity over the engine gate's), less nine
gates. The APB registers on ``pclk`` total 0.08 mW and are left as they are.

Checks seen to fail
-------------------

Each check was run once on a bad input, and each failed with exit 1::

    power_classes.py --total 80.0
    POWER CLASSES FAIL: the classes add up to 83.0720 mW, sign-off reads 80.0000 mW

    enable_activity.py on a copy of synth.v with one more enable register
    u_out.spare_word has 1 enable registers, the probe counts 0
    ENABLE ACTIVITY FAIL: 1 faults

    enable_activity.py with the capture enable narrowed to next-line reads in a copy of the probe
    u_store.capture[0] changed in 8096 cycles with its enable low
    ...
    ENABLE ACTIVITY FAIL: 4 faults

    icg_power.tcl on a table without its columns
    Error: icg_power.tcl, 44 no column group in bad.tsv

Not measured
------------

* The savings are estimates on release 1.3's layout. No gate was inserted,
  and the tree that a new layout builds below the gates, its skew and the
  leaf buffers it needs were not built or timed.
* A gated register's D pin no longer sees the feedback gate's held value and
  follows its data net in every cycle. That change of D-pin power was not
  modelled.
* The activity is that of the workload test alone, whose sink is always
  ready. Under back-pressure the output FIFO's entries fill and their saving
  shrinks.
* The ICG's output load of 10 fF is an assumption. Its internal power
  changes by less than 2% between 0.7 and 46 fF.
* The slow and fast corners and the ``shift`` mode were not looked at.
