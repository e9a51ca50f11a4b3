Design plan
===========

Sylvanite-DMU is one flat block, ``dmu``, on ASAP7 at 1.4 GHz with 20 SRAMs of
256 x 128 bits. This plan is the specification of its structure: the units,
the pipeline and its timing, the floorplan and the clocking. What is seen at
the ports and registers is specified in the Interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``dmu_pix_in``
     - AXI4-Stream slave, input register, frame, line, column and block
       counters, the correction decision for each line, credits and
       ``s_pix_tready``, the beat's stages 0 to 2
   * - ``dmu_colbasis``
     - 16 column-basis SRAMs (banks 0 to 7 of lane 0 and lane 1), counter
       replicas per macro group, read capture beside each bank, 8:1 read
       mux per lane, parity check, the load's write port
   * - ``dmu_fetch``
     - skid buffer, record decode and checks, stale and current tests, writes
       to the store and the column-basis banks, load request
   * - ``dmu_store``
     - four SRAMs as two halves, half assignment, contents flags (row basis
       per line, weights complete), read port for the coefficient unit and
       the write buffer
   * - ``dmu_coef``
     - row-basis registers, the next-block and first-block engines, the
       coefficient sets and the active set at stage 2
   * - ``dmu_mac``
     - 2 lanes x 3 colors x P planes of four 10 x 8 products, summed and
       rounded, stages 3 to 5
   * - ``dmu_interp``
     - bracket and fraction for six subpixels (stages 3 to 5), blend (stages
       6 and 7), the beat's stages 3 to 7
   * - ``dmu_out``
     - add, round and clamp into the output register (stage 8), the FIFO,
       the master handshake, credit return
   * - ``dmu_apb``
     - APB3 registers, shadow and transfer registers, commit and clear
       requests, ``irq`` (pclk)
   * - ``dmu_cdc``
     - the core's side of the crossings: the two configuration copies and
       their select, sticky flags, drop count, synchronizers both ways
   * - ``dmu_sram_256x128``
     - wrapper of one ``fakeram_256x128`` with its own clock gate
   * - ``dmu_clock_gate``
     - wrapper of the kit's ICG cell, test enable on ``scan_en``
   * - ``dmu_sync``
     - two-flop synchronizer

Pipeline
--------

Stages are counted from the accepting edge t of a beat: stage s registers are
loaded at edge t+s. No stage stalls. Every beat carries a valid bit.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - work
   * - t
     - beat accepted into the input register; the active bank of each lane
       samples the column counter's pair address
   * - t+1
     - SRAM read data captured beside the bank, with the parity of the word
       checked there
   * - t+2
     - 8:1 bank mux and the bus to the MAC array; the two lanes' parity
       results combined; active coefficient set taken for the beat's block
   * - t+3 to t+5
     - MAC: products, compression, final add and rounding; bracket and
       fraction in parallel
   * - t+6, t+7
     - blend
   * - t+8
     - add, round and clamp into the output register, or into the FIFO when
       the output register is still full
   * - t+9
     - first edge at which the beat can leave
   * - t+9, t+10
     - credit return: a register at the east end, then the credit count and
       ``s_pix_tready`` at the west end

The column counter holds the pair index of the next beat and advances only on
an accepted beat, so a read issued in a cycle with no accepted beat is simply
dropped with its valid bit low. The coefficient set changes on the beat's own
block and line flags, never on a count of cycles.

Latency. With the output free a beat is offered in cycle 8. The admission
control holds 11 credits. A beat's credit is back at the west end at edge
t+10, in time for a beat at edge t+11, so 11 credits keep the input at full
rate. A beat accepted at edge t has at most 10 beats ahead of it that have not
left, and while ``m_pix_tready`` stays high one of them leaves at every edge, so
it is offered by cycle t+11.

Internal interfaces
-------------------

The names below are the ports between units. ``sN_`` marks a signal that is
valid with the beat in stage N (registered at edge t+N).

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - signal
     - from, to
     - meaning
   * - ``pix_accept``, ``pix_line_first``, ``pix_frame_first``
     - pix_in to colbasis, coef, store, fetch, cdc
     - a beat is accepted at this edge (combinational from the port and the
       credit register), and whether it starts a line or a frame
   * - ``s1_valid``, ``s1_block_first``, ``s1_line_first``, ``s1_correct``
     - pix_in to coef
     - stage-1 flags that let the coefficient unit load the active set at
       edge t+2
   * - ``s2_valid``, ``s2_pix[59:0]``, ``s2_last``, ``s2_first``, ``s2_sel``,
       ``s2_correct``
     - pix_in to mac, interp
     - the beat at stage 2; pixel order {odd R, G, B, even R, G, B}
   * - ``s2_basis0[119:0]``, ``s2_basis1[119:0]``, ``s2_parity_ok``
     - colbasis to mac, interp
     - column-basis words of the two lanes, and parity of both
   * - ``s2_coef[12P*8-1:0]``
     - coef to mac
     - active set, coefficient 12p + 4c + r at byte 12p + 4c + r
   * - ``s5_offset``
     - mac to interp
     - 12-bit plane offsets, lane l, color c, plane p at index
       (l * 3 + c) * P + p
   * - ``s7_valid``, ``s7_pix``, ``s7_delta``, ``s7_correct``, ``s7_last``,
       ``s7_first``
     - interp to out
     - blended offsets (six of 12 bits) and the beat
   * - ``credit_return``
     - out to pix_in
     - registered at the east end when a beat leaves
   * - ``line_pos``
     - pix_in to fetch, store, coef
     - frame number, number of the next line to start, lines started flag
   * - ``next_ready``, ``next_rb_late``, ``next_w_late``
     - coef to pix_in
     - first-block set of the next line is ready; which input was late
   * - ``load_request``, ``load_grant``
     - fetch to pix_in, back
     - column-basis load; the grant is given at the end of the line in
       progress and held until the record ends
   * - configuration copies and ``cfg_sel``
     - cdc to pix_in, interp, fetch
     - two sets; pix_in picks the set at a frame start and sends
       ``frame_start`` back
   * - sticky events
     - pix_in, fetch, interp to cdc
     - one-cycle pulses

Clocks and resets
-----------------

``clk`` drives everything but the APB registers, which ``pclk`` drives. The
clocks are asynchronous in both modes. Configuration crosses as a held bus
qualified by a four-phase level handshake whose request idles at its reset
value. Status flags cross as levels through two-flop synchronizers, the drop
count in Gray code. Crossing paths are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period with ``set_false_path -hold``.

The spare configuration copy is written only when no beat that selects it is
in stages 0 to 8.

Each reset is registered at its port and fanned out by replicated reset
registers, one per unit. Clock gates are the ICG cell behind ``dmu_clock_gate``
with the test enable on ``scan_en``: one per SRAM, enabled for the cycles in
which it reads or writes, and one for the MAC array, enabled while a corrected
beat is in stages 2 to 4. Every enable ORs in the reset so that synchronous
resets reach gated registers.
