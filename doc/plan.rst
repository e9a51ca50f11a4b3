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
     - input register, three-entry skid buffer, record decode and checks,
       stale and current tests, writes to the store and the column-basis
       banks, load request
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
       6 and 7), which also adds the subpixel code and rounds to whole codes,
       the beat's stages 3 to 7
   * - ``dmu_out``
     - clamp into the output register (stage 8), the FIFO, the master
       handshake, credit return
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
     - clamp into the output register, or into the FIFO when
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

Fetch stream. A fetch beat accepted at edge t is taken into the input register
at the north edge, with no logic in front of it. At t+1 it enters the skid
buffer, and its record tag and its three stale cases are registered from the
input register. It leaves the skid buffer at t+2 at the earliest, into the
store's write buffer, and the store writes it at t+3. The tready count
includes the beat in the input register, so the third skid entry keeps the
stream at one beat per cycle.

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
   * - ``s7_valid``, ``s7_pix``, ``s7_sum``, ``s7_correct``, ``s7_last``,
       ``s7_first``
     - interp to out
     - the code plus its blended offset rounded to whole codes (six signed
       12-bit values, before the clamp), and the beat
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
beat is in stages 2 to 4. Every gate in front of registers that have a reset
ORs the reset into its enable, so that synchronous resets reach them.

Floorplan
---------

The outline was derived from the netlist at RTL freeze (commit 282ffd2) and
has been fixed since. The floorplan step sums the standard cells of the
synthesized netlist and counts each flop that scan will later swap at the area
of its scan twin, which makes the sum that of the scan-inserted netlist. It adds
the 20 SRAMs and divides by a utilization of 66%. The core is made 1.2 times as
wide as tall. Its row count is rounded to a multiple of eight, because eight
rows (2.16 um) are 45 M4 pitches. The core's top edge then lies on the M4
pitch, and the north SRAMs, placed flush with it, keep their M4 pins on track.
The die adds a margin of 2.16 um on each side. Since the freeze the script
still prints the derived figures, but lays the design out on the frozen 832
rows of 5002 sites.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - quantity
     - value at RTL freeze
   * - synthesized netlist
     - 72,915 cells, 14,851 registers
   * - standard cells, scan twins counted
     - 12,037.6 um2
   * - SRAMs
     - 20 of 16.72 x 84.00 um, 28,089.6 um2
   * - core area at 66%
     - 60,793 um2
   * - rows
     - 832 (224.640 um)
   * - sites a row
     - 5002 (270.108 um)
   * - core
     - 270.108 x 224.640 um, 1.202:1, 66.1% used, 60,677 um2
   * - die
     - 274.428 x 228.960 um, 62,833 um2

Taps, end caps, port buffers and the buffers of placement and hold repair come
on top of this figure. Sign-off counted 70.5% of the core after routing in run
3 (commit 282ffd2).

Macros. The SRAMs are found by instance name, as a column-basis bank with its
lane and bank number or as a store SRAM with its index. The step stops on an
SRAM that is neither. They stand in four corner groups of five, placed at exact
locations and fixed. The north row holds lane 0 and the south row lane 1.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - group
     - SRAMs, from the core edge inward
     - orientations
   * - north-west
     - lane 0 banks 0, 1, 2, 3, store 0
     - MY, R0, MY, R0, MY
   * - north-east
     - lane 0 banks 7, 6, 5, 4, store 1
     - R0, MY, R0, MY, R0
   * - south-west
     - lane 1 banks 0, 1, 2, 3, store 2
     - R180, MX, R180, MX, R180
   * - south-east
     - lane 1 banks 7, 6, 5, 4, store 3
     - MX, R180, MX, R180, MX

The SRAM has all its signal pins on one long edge, the west edge in R0, with
the read data at the lower end of that edge and address, enables and clock at
the upper end. The south row is mirrored in y, so that both rows bring their
read data to the band. It stands 0.024 um above the core's bottom edge, which
puts its mirrored M4 pins on track. Up to run 6 the south row stood like the
north one, and lane 1's 960 read bits left at the core's south edge and crossed
to the lane multiplexer on M6 over the SRAMs, the largest M6 hot spot of the
layout (run 7). In
each group the first and second banks face each other across a 10 um channel
that holds their address and read-capture registers, and so do the third and
fourth. The second and third banks stand back to back, as do the fourth bank
and the store SRAM, whose pins face the centre. A group is 5 x 16.72 + 2 x 10 =
103.6 um wide. Rows stop 1 um short of each pin edge, and 0.54 um short of the
top and bottom edges.

The channels were 8 um wide, with rows 0.5 um from the pin edges, up to the
netlist of cb6e86d. Wires from the first channel of a group to the lane
multiplexer in the second pass over or below the SRAMs and all turn into the
second channel at its end by the core edge, where the router left 10 shorts.
The wider channel and the room at the pin edge cleared them.

The logic fills the cross that the groups leave. On the frozen outline (run 3,
commit 282ffd2) the band between the rows runs from y = 86.16 to 142.80 um
(56.64 um) over the full core width and meets the pixel ports at both ends. The
column between the groups runs from x = 105.76 to 168.668 um (62.908 um) over
the full height. Placement is not fenced by unit.

Pins. Each interface is held to a region that starts 2 um inside the macro
rows or groups. Pins on the west and east edges are on M4, those on the north
and south edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 28 46 14

   * - edge
     - region in run 3
     - ports
     - pins
   * - west
     - y = 88.16 to 140.80 um
     - ``s_pix_*``
     - 68
   * - east
     - y = 88.16 to 140.80 um
     - ``m_pix_*``
     - 68
   * - north
     - x = 107.76 to 166.67 um
     - ``s_fetch_*``
     - 133
   * - south
     - x = 107.76 to 166.67 um
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``, ``rst_n``, ``scan_*``
     - 118
   * - south
     - middle of the edge, x = 137.20 um
     - ``clk``
     - 1

Power grid
----------

The grid has one domain with the nets ``VDD`` and ``VSS``. Signals route on M2
to M7 (M1 for pin access only), and M8 and M9 carry supply only.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 54

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - row
     - rails along the standard-cell rows
   * - M5
     - 0.120
     - 2.56 a pair
     - vertical straps, ``VDD`` and ``VSS`` one track period (0.32 um) apart
   * - M6, M7
     - 0.032
     -
     - via landings only, one VIA56 and one VIA67 at each M5 and M8 crossing
   * - M8
     - 0.200
     - 0.64 a net
     - horizontal straps, ``VDD`` and ``VSS`` alternating every 0.32 um
   * - M9
     - 1.600
     - 20.48 a pair
     - vertical straps and the block's supply pins, 2.24 um apart in a pair

The track period is five M7 pitches, 5 x 0.064 = 0.32 um, which is the repeat
of the reserved tracks (see `Manufacturability rules`_). M5 and M8 pitches are
whole multiples of it (8 and 2 periods), and a pattern set up at one strap
holds at all of them. An M5 strap gets a via stack to M8 every 0.64 um. M8
connects to M9 with a cut pitch of 0.114 um. The layout of commit e878dcd has
its straps centred as below, and the M9 straps stand where they stood in run 3
(commit 282ffd2).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - layer
     - strap centres as built (um)
   * - M5, core
     - ``VSS`` at x = 2.384 + 2.56k, k = 0 to 105, ``VDD`` 0.32 to the right
   * - M5, SRAM
     - ``VSS`` at x = 3.024 + 1.28k over each SRAM's span, ``VDD`` 0.32 to the
       right, 11 or 12 pairs an SRAM
   * - M8
     - ``VSS`` at y = 2.384 + 0.64k, k = 0 to 349, ``VDD`` 0.32 above
   * - M9
     - ``VSS`` at x = 4.16 + 20.48k, k = 0 to 13, ``VDD`` at 8.00 + 20.48k,
       k = 0 to 12

Landings. Each M5 strap is centred on the M7 track that is second after a
reserved one, and each M8 strap on the M6 track that is second after a reserved
one. The VIA56 and VIA67 landings of a stack then lie at track index 2 of the
period, 0.128 um from the reserved track before and 0.192 um from the one
after. A landing is 0.032 um wide, so the spacing table asks 0.032 um from the
reserved wire's edge, and the landing keeps 0.096 um. The landings are also on
a track and of minimum width, so tracks 1 and 3 beside them stay legal for
signals. The number of straps is chosen so that none is cut short at the core
edge, which would move its vias off the phase. The grid is built before the
reserved-track obstructions.

The grid generator pads each M6 landing to a 0.054 um square to meet the
layer's minimum area (0.0021875 um2). That width asks 0.072 um of spacing, which
closed tracks 1 and 3 beside every landing and left long M6 wires only track 4
of each period. The flow therefore replaces each pad with a bar of minimum
width along the track, 0.070 x 0.032 um. Where a core M5 strap ends at an SRAM
edge inside an M8 strap, the stack in the partial overlap snaps to the M6 track
next to a reserved one. After the grid is built, every M6 and M7 shape of the
supply nets is measured against the reserved tracks with the spacing of the
rule check, and a stack that comes too near is removed whole, so this holds
for any outline.

SRAMs. Each SRAM gets M5 straps over its M4 supply pins at 1.28 um (four
periods), and only as many as lie wholly over the pins. They connect down to M4
and up to M8 through the same single landings. No strap comes within 2 um of
the SRAM's pin edge, so the wires that reach its pins from the channel have M5
to M7 free there.

The SRAM straps stand two periods off the core's pairs, so that none shares a
column with a core strap. The top edge of the south SRAMs (y = 86.16 um) lies
0.036 um inside a ``VSS`` strap of M8, and an SRAM's ``VSS`` strap reaches that
strap's stack only by running on past the edge. The grid generator extends it
so only where no core strap stands in the same column. Up to run 5 each SRAM
took its phase from its own edge. On lane 1 banks 0, 2 and 6 and stores 2
and 3 the ``VSS`` straps then shared columns with core ``VDD`` straps, and 29
stacks along y = 86.12 to 86.16 um were not built.

Stack check. The grid stage stops unless every crossing of an M5 and an M8
strap of one net holds a VIA56, a VIA67 and a VIA78, and the grid generator
reports no via that it could not insert, between any two layers. A stack may be
missing only when the flow's exception list names it with its reason. The list
is empty. The check was seen to fail on a planted layout with one bare crossing
and on a report line that it could not read (``make test-checks``).

The IR budget is a static drop of 2.0% of the supply on each rail. The layout
of run 5, which lacks the 29 stacks, reads 0.304% on ``VDD`` and 0.301% on
``VSS`` at 80.9 mW for the bench workload. The layout of commit e878dcd, with
every stack built, reads 0.334% and 0.285% at 81.3 mW. The worst point of each
rail is a clock buffer in an SRAM channel or beside a group, and it moves with
the placement. The M5 straps around the worst ``VDD`` point of commit e878dcd
(x = 202.1 to 212.1 um) are the same in both layouts.

Manufacturability rules
-----------------------

Three rules bind the layout. The reserved tracks and the padding are set up in
the placement stage after the power grid, and the padding is applied again in
each later stage that places cells. The clock layers are set at the tree,
routing and ECO stages. All three are checked on the routed layout by the rule
check (``make rule-check``). The rule check
was seen to fail on a planted layout, which holds a clock wire beyond pin
access, two shapes near reserved tracks and one unpadded cell
(``make test-checks``). The floorplan check repeats the keep-out and padding
tests on the placed layout.

Reserved tracks. Every fifth M6 and M7 track, counted from the die origin, is
kept for the SoC's routing. The flow takes the track positions from the
layout's track grid and the layer's minimum width from the technology LEF, and
puts an obstruction of that width (0.032 um) exactly on each reserved track,
across the die. The router then applies its width-dependent spacing to that
wire, which keeps the four tracks between reserved ones legal. Keep-outs of
wire plus spacing would have left none (first round of the design review,
B1). The rule check reads pitch, width, offset and the spacing table of M6 and
M7 from the LEF text itself rather than from the layout. Each of our shapes
on those layers (wires, vias, pins, SRAM pins and obstructions, fill) must keep
half the reserved wire plus the spacing that the table gives for its
width, 0.032 um up to a width of 0.032 um and 0.072 um above.

Clock layers. Clock nets above the leaf buffers, including nets that feed only
clock gates, run on M6 and M7. On M1 to M5 they may have only pin access, a
shape within 1.0 um of one of the net's pin shapes. The flow traces these nets
from ``clk`` and ``pclk`` through buffers, inverters and clock gates at the
tree, routing and ECO stages and holds them to M6 and M7. The layer pair and
the 1.0 um bound are fixed settings. Only the pin shapes come from the LEF.

Padding. Scan flops, clock gates and every cell with six or more signal pins
keep one free site on each side. The flow sets this by master, going through
the masters of the cell LEFs, counting its signal pins and reading the clock
gate flag from the Liberty. Cells that later steps add or resize are then
covered too. The rule check measures the gap to the next cell in the row
against the width of the LEF site (0.054 um), without counting fillers and
decaps as neighbours. The final stage fills the gaps with fillers and decaps,
which carry only the M1 rails.

Clock tree
----------

``clk`` enters on M5 at the middle of the south edge and drives a BUFx16f root
buffer. The tree is built from BUFx4, BUFx6f, BUFx8 and BUFx12f, with clusters
of at most 20 sinks and 40 um across, to a skew target of 35 ps and a
clock-path slew of 42 ps. ``pclk`` enters in the south pin column and is built
by the same step. Nets above the leaf buffers are estimated and routed on M6 and
M7 (see `Manufacturability rules`_).

The constraints limit the clock-path slew of both clocks to 50 ps. The kit's
tables are characterized from 5 to 320 ps of input slew, and sign-off allows
60 ps at register clock pins at the typical corner. The limit stays 10 ps under
that and is met at the slow corner. The tree is built to the tighter 42 ps
because routed trunk nets come out slower than the tree's estimate. Built to
50 ps, the tree on the same placement read 49.9 ps at the slow corner after
routing.

The trunk (the nets above the leaf buffers) takes no non-default rule:

* M6 and M7 allow wires of 0.032 um and then 0.160 um only, so double width
  cannot be drawn. A 0.160 um wire with its 0.072 um spacing does not fit
  between two reserved tracks.
* Double spacing routed without violations on run 5's placement, but the router
  then changed M6 tracks through short jogs on M5. That left 306 um of trunk
  wire (2,412 shapes) beyond pin access, against the clock layer rule. The
  worst slew at the slow corner also rose from 49.8 to 58.3 ps and the skew
  from 31.2 to 40.4 ps.
* In run 5 the trunk has 137 nets with 3,970 um on M6 and 4,152 um on M7,
  about 0.5% of the free track length of each layer. 28% of its wire
  capacitance couples to neighbours.
* The largest trunk net (40.6 fF at the fast corner) draws 44 uA on average
  (C V f at 0.77 V and 1.4 GHz). The kit's LEF gives no current-density limit,
  so electromigration is not checked.

Once the tree stands, the constraints are read again. Port budgets then count
from the mean clock arrival at the registers, and the tree's insertion delay is
not charged to the ports. Setup and hold are then repaired with margins of 10
and 5 ps. The hold pass adds no buffer on a path with less than 30 ps of setup
slack (20 ps after global routing), hold in ``shift`` is repaired only where it
misses, and setup is repaired again behind both (commit 63d9be4).

Each SRAM is clocked through its own clock gate, so its clock pin is one gate
deeper than the registers around it. The SRAM clock pin is on M4 at the top
corner of the pin edge, 83.568 um above the macro's lower edge. The pins of the
north row therefore lie at the core's top edge and those of the south row at
the core's bottom edge, each beside a channel or the centre column. Clock gates and
SRAMs are not counted in the mean arrival of the port budgets.

Gating uses the kit's ICGx1 behind ``dmu_clock_gate``, with ``scan_en`` on the
test enable, so that shift opens all gates. The netlist at RTL freeze (commit
282ffd2) has 22 of them: one per SRAM, one for the MAC array and one for the
coefficient engines. In the layout of run 3 the repair has sized every one up
to ICGx8DC. An SRAM's
gate opens only in the cycles in which it reads or writes. The MAC and
coefficient gates follow the valid bits of their stages and OR in the reset.

The clock check (``make clock-check``) reads the final layout in one session
for each mode and corner. It reports the insertion delay (least, mean and
largest arrival at the register and SRAM clock pins) and the skew of ``clk``
and ``pclk``, and the worst clock-path slew with its pin. It walks the tree from
each clock port along the cells' timing arcs, so buffers, inverters, muxes and
clock gates are all read. It fails where the skew within ``clk`` exceeds 60 ps
or a pin exceeds the slew limit of the constraints. OpenSTA passes no edge
through a clock gate whose test enable is held high, so in ``shift`` the pins
behind the gates are read with the case analysis released. Arrivals include
the late derate.

At the slow corner the check reads the figures below, the same in both modes.
The layout of commit 1807f8a was rebuilt from synthesis, and its placement
differs from run 5's because the constraints changed.

.. list-table::
   :header-rows: 1

   * - slow corner
     - run 5
     - commit 1807f8a
   * - ``clk`` insertion, least / mean / largest (ps)
     - 273.0 / 284.6 / 294.6
     - 304.9 / 315.1 / 325.9
   * - ``clk`` skew (ps)
     - 21.5
     - 21.0
   * - ``pclk`` insertion, least / mean / largest (ps)
     - 143.3 / 146.3 / 147.6
     - 150.3 / 152.5 / 155.8
   * - worst clock-path slew (ps)
     - 55.6, 26 pins over 50
     - 47.5

Scan
----

The block has 16 chains. Flops are swapped for scan flops on the floorplan
database, before placement, with the scan twin of the same drive up to x4.
The first stage of each synchronizer stays a plain flop, so that no scan path
enters a crossing. At RTL freeze (commit 282ffd2) 14,831 flops are swapped and
20 first stages kept.

Chains are formed per clock domain, found by tracing each flop's clock pin
back through buffers, inverters and clock gates to its port. Each domain gets
chains in proportion to its flops, at least one, and the last chain holds the
``pclk`` flops. The chains are stitched right after the first global placement,
in a serpentine through bands 10.8 um tall, so that placement repair and
legalization see the scan wiring. Each link runs from QN to SI, and the value
inverts at each stage. The order is written to ``scan_chains.txt`` in the
build folder.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - domain
     - flops a chain at RTL freeze
   * - 0 to 14
     - ``clk``
     - 965 or 966
   * - 15
     - ``pclk``
     - 353

The head of a chain is an AND2 of ``scan_in`` and ``scan_en``, and its tail an
AND2 of the last QN and ``scan_en`` into ``scan_out``. Functional mode holds
``scan_en`` at 0, so the chains are cut at both ends and ``scan_out`` reads 0.
The 4 ns scan port budgets therefore time nothing in ``func`` (design review,
B5). ``scan_en`` is buffered as a tree of BUFx4 leaves and BUFx8 trunk buffers
with a fan-out of 24. Both modes hold ``scan_en`` constant, so no timing repair
sees its nets. The tree is therefore repaired for slew and load with the
enable free, after stitching and again in the tree and route stages. Run 3
found no ``scan_en`` pin over the slew limit.

Shift mode runs both clocks at 10 ns with ``scan_en`` held at 1. The scan ports
are timed on the clock of their chain. A shift simulation of the final netlist
(``make scan-sim``) shifts a random stream through all chains and checks what
leaves each one. No capture mode with separate clocks is constrained, and no
test patterns are generated yet.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - value
     - derivation
   * - ``clk`` period
     - 714 ps
     - 1.4 GHz, rounded down
   * - ``pclk`` period
     - 5000 ps
     - 200 MHz
   * - shift period
     - 10 ns
     - both clocks in ``shift``
   * - setup uncertainty
     - 21 ps
     - 3% of the period, the block's sign-off limit for all clocks
   * - hold uncertainty
     - 8 ps
     - the block's sign-off limit
   * - cell and net derate
     - 0.95 early, 1.05 late
     - on-chip variation at each corner
   * - SRAM derate
     - 0.90 early, 1.10 late
     - twice that of the cells, because the SRAM has a typical view only
   * - crossings
     - 714 ps
     - data path only, clock latency ignored, no hold check
   * - ``s_pix_*``
     - 285 ps outside
     - 408 ps inside (714 - 285 - 21)
   * - ``m_pix_*``
     - 320 ps outside
     - 373 ps inside
   * - ``s_fetch_*``
     - 355 ps outside
     - 338 ps inside, port buffer and wire to the input register
   * - ``rst_n``
     - 320 ps outside
     - 373 ps to the port reset register
   * - ``apb_*``, ``irq``, ``presetn``
     - 2500 ps outside
     - half the ``pclk`` period
   * - ``scan_*``
     - 4000 ps outside
     - 5979 ps inside in ``shift``
   * - pixel latency
     - 8 cycles
     - stages 0 to 8, offered in cycle 8 with the output free
   * - credit loop
     - 11 cycles, 11 credits
     - leave at t+9 (east register), count at t+10 (west), next beat at t+11
   * - SRAM read to capture
     - 453 ps
     - 714 - 21 - 240 (clock to data, 218 ps typical with the late derate)
   * - repair margins
     - 10/5, 5/3, 2/2 ps
     - setup and hold at the tree, global route and ECO

Outside budgets count from the mean clock arrival at the registers once the
tree stands, and from the ideal edge before it. The inside figure is what
remains for the block after the outside budget and the setup uncertainty.

Ports. Every output comes from a register, so an output's inside budget holds
a clock-to-output delay and the wire to its pin. The inputs are harder. A beat
is accepted by ``s_pix_tvalid`` and the credit register in the same cycle, and
``pix_accept`` enables the pair-counter replicas of all four macro groups. That
path crosses the core from the west pins to the east groups within 408 ps. The
fetch budget is the tightest, so every fetch input goes straight into the input
register and nothing is decided in the cycle of the port. At synthesis the
latest path of the block was the ``s_fetch_tready`` register to its port.

Latency and credits. A beat accepted at edge t is in the output register at
t+8. With the output free it leaves at t+9, and its credit is registered at
the east end at the same edge. The credit then crosses the core width
(270 um) in one cycle to the credit count at the west end at t+10. The credit
serves a beat at t+11, so the round trip is 11 cycles and 11 credits keep the
input at one beat a cycle.

SRAM read. The active bank samples its address at edge t, and the word is
captured beside the bank at t+1 together with its parity. The SRAM's
clock-to-data of 218 ps becomes 240 ps with the late derate, which leaves
453 ps for the parity reduction ahead of the capture register, the wire across
the 10 um channel, the capture register's setup and the extra clock gate in
front of the SRAM. The address comes from the group's counter replica and the
gate enable from the read-enable register of the pixel input, both a cycle
ahead, and they meet the SRAM's 50 ps setup. The 8:1 mux and the bus to the
MAC array have the whole of the next cycle.

After routing, run 3 (commit 282ffd2) misses setup in ``func`` at the slow
corner by 25.7 ps. The 10 failing endpoints of 32,238 are all on the staleness
test of an incoming fetch beat (``s_fetch_tdata`` to ``u_fetch.slot_stale``),
and they miss by 0.135 ns in all. The typical and fast corners have a setup
slack of +75.7 and +125.2 ps. Hold is met in both modes, with a worst slack
of +9.7 ps at the fast corner and +27.6 ps at the slow corner. The miss came
mostly from the global placement of that run, on which the hold passes had put
buffers on the path.

RTL freeze
----------

The RTL was frozen at commit 282ffd2, and the outline with it. A later change
to the RTL needs a reason from a report, a review or a failing test, and the
design is laid out on the frozen outline.

The RTL was reopened once, on the sign-off report of run 5, which missed setup
at the slow corner by 22.8 ps on the staleness test behind ``s_fetch_tdata``.
Commit 53f5668 puts the fetch beat into an input register before any decision
and adds the third skid entry. Synthesis of that commit gives the figures below.
The outline stays as frozen. The new netlist is not yet laid out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - synthesis
     - RTL freeze (282ffd2)
     - input register (53f5668)
   * - cells
     - 72,915
     - 73,727
   * - registers
     - 14,851
     - 15,160
   * - cell area (um2)
     - 38,473.8
     - 38,646.2

ECO 1
-----

Release 1.1 adds the late-line count as a functional ECO on the routed
database of release 1.0. The outline, pins, grid and every release cell stay
where they are, and the release's own stages still rebuild release 1.0. The
change has two halves, one on each side of the crossing.

* Core side: an 8-bit count and its Gray register (16 flops, about 40 gates)
  beside ``drop_count`` and ``drop_gray`` in the south column. The late events
  come from ``u_pix_in`` in the middle band, about 130 um away, over the wire
  that already carries them to the sticky flags. That path has 714 ps less the
  21 ps of uncertainty, and the routed layout leaves it 27 ps (run 11).
* APB side: eight two-flop synchronizers beside ``g_drop_sync``, the Gray
  decode and one gate per bit onto the next state of ``apb_prdata[15:8]``.
  The wire from the Gray register to the first stages is about 3 um against
  the 714 ps bound of the crossings.

The new cells are synthesized as a patch module on the release's register and
port nets, then placed from the position of their release counterparts, or
the mean of what they connect to, into free sites with every release cell
locked. Fillers and decaps within 2.5 um of a first place give way. The new
flops hang on the nearest ungated leaf clock net that stays within the tree's
cluster size of 20 sinks, the eight Gray bits on one leaf so that they launch
together. New scan flops take the enable net of their nearest release scan
flop and join the chain of their clock right behind the nearest release flop.

Spare cells
-----------

Release 1.2 adds spare cells to the routed layout of release 1.1, so that a
later fix can be wired in metal alone. The spares are placed by a stage of its
own on a copy of the release 1.1 database, into free sites only, and change
neither function nor timing.

The mix of a cluster follows the changes that a metal-only fix in this block
usually makes. Each row below was worked through with the cells of the mix.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - spares it takes
   * - a register bit with enable and synchronous reset, in either clock domain
     - one SDFHx1, the AO22x1 (hold or load), the INVx1 (enable complement)
       and the AND2x2 (reset), or the NOR2x1 and AO21x1 on the flop's QN
   * - a 2-to-1 select
     - the AO22x1 and the INVx1
   * - a decode of up to eight inputs
     - the AND4x1 on up to four high bits, the OR4x1 on up to four low bits,
       combined by the NOR2x1 through the INVx1, or by the AND2x2 across
       two clusters
   * - an OR into a read-data or interrupt term
     - the AO21x1 (the new term ANDed in), or the NAND2x1 and NOR2x1 pair
   * - a repeater for setup, or a delay for hold
     - the two BUFx2

A cluster therefore holds twelve spares: two SDFHx1, one each of AO22x1,
AO21x1, AND4x1, OR4x1, AND2x2, NAND2x1, NOR2x1 and INVx1, and two BUFx2, with
one TIELOx1 that ties their inputs. Every spare is of the flops' threshold
voltage (LVT), so it is as fast as the logic it joins, and SLVT stays where
release 1.1 left it. The scan flop is used as the spare register because every
release register but the synchronizers' first stages is one, and a fix can then
take either a plain or a scan register from it.

How far a spare may be from its logic follows from the wire. The kit's
estimate for signal wire is 32 ohm and 0.173 fF per um, so 30 um of wire is
about 1 kohm and 5 fF. Driven by an x1 cell at the slow corner, that load
costs about 20 ps, and a fix that goes out to a spare and back crosses it
twice. At 1.4 GHz the 40 ps of a 30 um round trip is 6% of the period, which
a core path with the release's 11 ps of slack cannot give, so a core-side fix
wants a cluster within about 15 um or one of the BUFx2 to drive. At 200 MHz the
same detour is under 1% of the period, and any cluster of the control units
will do.

The clusters are planned from the release 1.1 layout by
``scripts/spare_plan.py``:

* one cluster at the centroid of the logic cells of each 30 um square of the
  core that holds 100 cells or more, so that every area with logic has one,
  the SRAM channels included (60 clusters);
* one more for every 100 registers of each control unit (``u_apb``, ``u_cdc``,
  ``u_fetch``, ``u_pix_in``, ``u_out``), at the centres of a fixed-start
  k-means grouping of its registers (28 clusters).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value in run 14
   * - clusters
     - 88, 1,056 spares and 88 tie cells
   * - spares against the 102,251 cells of release 1.1
     - 1.03%
   * - register to nearest cluster centre, every register
     - mean 10.5 um, 95% within 21.2 um, largest 38.0 um
   * - the same for the control units' registers
     - mean 4.5 to 6.3 um, 95% within 8.0 to 17.3 um
   * - spare to its cluster centre
     - mean 4.5 um, largest 20.2 um

Each spare goes to the nearest run of sites that holds only fillers and decaps
and leaves two free sites on each side, searched row by row outward from the
cluster centre. Two sites allow for the padding of a spare scan flop and of a
padded neighbour, which the legalizer adds together. Fillers and decaps under
the spares give way and are put back where room is left, every release cell
stays locked, and the legalizer only confirms the planned places. The stage
routes only the tie nets. Spares and tie nets are marked do-not-touch, so that
no later repair sizes or removes them.

Every signal input of a spare, clock pins included, is tied low through the
cluster's TIELOx1, and every output stays open. A spare flop's clock pin is
tied rather than hung on a leaf of a clock tree:

* On a leaf, the 176 spare flops would each load the ``clk`` tree with
  0.49 fF and draw their internal clock power, about 0.2 mW at 1.4 GHz in
  all, for no function. They would also change the skew of the leaves they
  join and fill leaves towards the tree's cluster size of 20 sinks.
* Sign-off's constraint checks accept a register whose clock pin is held
  constant: ``constrained`` finds no unclocked register pin and no
  unconstrained endpoint on the release 1.2 layout (run 14).
* A fix that uses a spare flop must then route one clock wire, from the
  nearest leaf net of its domain with room for one more sink. That wire is a
  leaf wire, which the clock layer rule allows below M6.

The scan pins of a spare flop (SE and SI) are tied low as well, so it takes
D, and it joins no chain. A fix that uses one leaves that register outside the
chains. Its own faults, and those of the logic that only it observes, are then
not reached by a scan test, a few tens of stuck-at faults for a register bit
with its enable, reset and read-back gates. A fix that must keep full
coverage can wire SI and SE into the nearest chain instead, at the cost of
rerouting that chain link and checking its hold in shift mode.

ECO 3
-----

Release 1.3 adds ``IRQ_ENABLE`` bit 8 from spares of release 1.2, in metal and
vias only. Every term it needs exists as a release net, so no spare decode
is built:

* the bit is a spare SDFHx1 of cluster ``spare_c061``, among ``u_apb``'s
  interrupt registers, loaded through the AO22 from the release's hold term
  of ``IRQ_ENABLE`` and its complement, with ``apb_pwdata[8]`` ANDed with the
  APB reset;
* ``LOADED`` and the bit are NORed from the two QN outputs and ANDed with the
  reset onto the next state of ``irq`` by the cluster's AO21;
* the read-back takes the release's address-miss net of ``IRQ_ENABLE`` and
  the setup phase under reset, and ORs the bit onto the next state of
  ``apb_prdata[8]`` with the NOR2 and AO21 of ``spare_c025``.

Every path is on ``pclk``. The spare flop joins the nearest ungated ``pclk``
leaf net that drives fewer than 20 sinks, and stays out of the scan chains.

Release 2.0
-----------

Release 2.0 is a new base layout of release 1.3's function, a drop-in for the
SoC: the same ports, pins, pin order and outline, the same floorplan, macro
placement, power grid and manufacturability rules. Its goals are at most
78.0 mW with the workload activity at the typical corner, and at most
14,000 um2 of standard cells, spares and tie cells included. Release 1.3 reads
83.07 mW and 14,778.6 um2 (run 16). The sources are whole files in
``rev2/rtl``, and the layout is built in ``build/dmu_rev2``.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

Run 17 splits sign-off's per-instance power of release 1.3 by class. A
register's clock-pin share is its power with only the clock toggling, from the
same netlist, parasitics and activity.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14

   * - class
     - cells
     - um2
     - mW
     - share
   * - register clock pins
     - 15,193
     - (in data)
     - 22.51
     - 27.1%
   * - combinational logic
     - 57,529
     - 6,653.4
     - 16.81
     - 20.2%
   * - clock tree
     - 1,063
     - 188.6
     - 12.22
     - 14.7%
   * - SRAMs
     - 20
     - macros
     - 11.15
     - 13.4%
   * - register data
     - 15,193
     - 5,582.5
     - 10.34
     - 12.4%
   * - setup, slew and port buffers
     - 13,068
     - 988.1
     - 7.32
     - 8.8%
   * - hold buffers
     - 15,138
     - 1,206.8
     - 2.72
     - 3.3%
   * - scan, spare and tie cells
     - 1,404
     - 159.2
     - 0.00
     - 0.0%

Leakage is 2.84 mW of the total, 2.58 mW of it in the SRAMs. The clock, at
34.7 mW for the tree and the register clock pins, is the largest item. Of the
6,745 enable registers, 5,365 hold their value through a feedback gate on the
free-running ``clk`` (10.03 mW, 9.17 mW of it at their clock pins). The other
1,056 (``u_coef``'s ``first_set``, ``next_set`` and ``basis_next``) already sit
behind the coefficient engines' gate, and ``u_apb``'s 324 run on ``pclk``
(0.08 mW).

Register gating
~~~~~~~~~~~~~~~

A group is gated where its enable is low in most cycles of the workload run,
where its registers have setup slack to give, and where its enable is a
register of the cycle before. The saving is the clock-pin power times the
share of cycles in which the gate is closed, plus the feedback gates, less
the gate's own power (about 2 uW for an ICGx1 at 1.4 GHz). Activities and
slacks are run 17's, on release 1.3's routed layout at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 10 12 12 10

   * - group
     - regs
     - enable
     - enabled
     - slack into / from (ps)
     - saving (mW)
     - gated
   * - ``u_colbasis`` ``word``, ``word_part`` (16 banks)
     - 2,432
     - ``read_done``
     - 11.8%
     - 78 / 115
     - 3.74
     - yes, one gate a bank
   * - ``u_out.entry`` (10 entries)
     - 620
     - ``s7_valid`` and the tail pointer
     - 9.3%
     - 199 / 304
     - 0.98
     - yes, one gate an entry
   * - ``u_store.capture`` (4 SRAMs)
     - 512
     - ``read_pending``
     - 5.8%
     - 258 / 247
     - 0.82
     - yes, one gate an SRAM
   * - ``u_fetch`` slots (3)
     - 471
     - ``beat_ready`` and the write slot
     - 33.2%
     - 176 / 83
     - 0.54
     - yes, one gate a slot
   * - ``u_coef.s2_coef``
     - 480
     - coefficient tag match
     - 5.8%
     - 184 / 11
     - 0.78
     - no: the worst setup path
   * - ``u_coef.basis_current``
     - 96
     - row change
     - 0.05%
     - 227 / 301
     - 0.15
     - no: feeds ``u_mac`` beside ``s2_coef``
   * - ``u_cdc`` configuration
     - 291
     - synchronized commit request
     - 0.001%
     - 216 / 52
     - 0.50
     - no: clock crossing
   * - ``u_store.buffer_data``
     - 128
     - ``st_wr_ready``
     - 99.99%
     - 144 / 176
     - 0.00
     - no: always enabled
   * - ``u_out.m_pix_tdata``
     - 64
     - ``m_pix_tready``
     - 93%
     - n/a
     - 0.06
     - no: decided at a port

The four gated groups hold 4,035 registers and should save about 6.1 mW at
their clock pins and feedback gates, and more in the leaf buffers below the
gates, which toggle only when a gate opens. ``s2_coef`` and ``basis_current``
launch the worst setup paths of the block into ``u_mac`` (11.4 ps at the
slow corner), and a gated branch's later arrival would come straight off that
slack, so they stay on the free clock. The registers whose enable is decided
at a port in the same cycle also stay: ``u_pix_in``'s line and frame starts,
the pair counters on ``pix_accept`` and ``u_out``'s output register on
``m_pix_tready``. A gate there would put its enable check on the port's
budget. ``u_store.buffer_data`` is enabled in nearly every cycle, and the
rest are below 0.05 mW each.

Each new gate is a ``dmu_clock_gate`` with its test enable on ``scan_en``, as
for the SRAMs. Every enable is a register output of the cycle before, with at
most one AND and a four-bit compare behind it, so it reaches the gate's
``ENA`` early in the cycle. The gate is clocked one or two buffer levels
before its registers, since a branch of 152 registers needs more than one
leaf, and its setup of about 30 ps at the slow corner is taken against that
earlier edge, which still leaves over 400 ps. The placer
puts each gate among its registers by its timing-driven placement, and the
tree builder builds the branch below it. The branches below the gates hold 62
to 157 registers, so the builder must pull the free branches to the same
insertion delay; within ``clk`` the skew stays under the 60 ps budget and the
clock-path slew under the 50 ps limit, both read by the clock check.

None of the newly gated registers has a reset, so no gate ORs in the reset.
The enable registers ``read_done``, ``read_pending``, the write slot,
``s7_valid`` and the tail pointer are reset, so those gates stay closed while a
reset is held and in the first cycle after it. ``beat_ready``, which joins the
write slot in the fetch slots' enable, is a copy of the reset ``s_fetch_tready``
one edge later and has no reset of its own, so under ``rst_n`` alone a slot
gate can open until the third edge of the reset, and at power-up its enable is
unknown. A slot written then is never read, because the skid count is reset,
exactly as with release 1.3's feedback gates. No gate is added in ``pclk`` or at a clock crossing: the
synchronizers and ``u_cdc``'s configuration registers stay on the free clock.
In shift mode ``scan_en`` opens every gate, so the chains shift through gated
registers as through any other. No capture mode is constrained, as for release
1.x.

A trial layout of this RTL with release 1.3's flow (run 18) read 74.69 mW and
14,490.9 um2 at sign-off. Its clock insertion rose from 319 to 382 ps at the
slow corner, and with it the hold buffers from 15,138 to 19,970 and the worst
setup slack fell to +2.6 ps. Skew stayed at 29 ps, and the worst clock-path
slew rose to 48.2 ps.

Hold repair and scan order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.x repairs hold at the tree and global-route stages against the
placement stage's timing setting, whose crosstalk allowance and margins make
10,433 of release 1.0's hold buffers unnecessary on the routed wires (run 13).
Release 2.0 repairs hold only in the routed-repair stage, on the extracted
wires with that setting ended. It keeps a margin of 6 ps at the fast corner in
both modes, because a top level's flat timing reads hold inside a block 4 to
6 ps worse than the block alone. From
the tree on, the stages also time without the setting's crosstalk terms. With
them, setup repair behind the tree stopped early and its own hold guard added
437 buffers (run 19).

The routed repair runs the hold passes, then a slew repair, then the hold
passes again: two delay cells in front of SRAM data pins missed the slew limit
at the slow corner, and mending them took back some hold (run 19).

The delay cells HB1xp67 to HB4xp67 (RVT) are freed for that repair. An HB4
gives 43 ps at the fast corner for 0.102 um2, against 14 ps for a BUFx2 of
0.073 um2, so one delay cell replaces a chain of three buffers at half their
area. Its cost is setup at the slow corner, where it is 2.1 times slower
than at the fast one against 1.9 times for a buffer. On one routed layout the
delay cells took the repair from 3,371 cells (269.0 um2) to 2,613 (176.8 um2)
for 0.1 ps of worst setup slack (run 19). Hold repair on the global routes
as well, with the setting ended, left 12 ps of misses on the routed wires and
ended with more cells, so the tree and route stages pad no hold.

The scan chains are stitched again after the tree is built, leaf by leaf:
the flops of one leaf clock net follow each other, nearest first, and the
leaves are visited in a serpentine of their centres. Chain count, domains,
lengths, head and tail gates and the synchronizer guard stay as in release
1.x. 1,123 of release 1.0's hold buffers answer scan links that cross leaf
nets (run 13), about 0.6 mW. In run 19 the links between leaf nets fell from
9,389 to 977, and the scan wire from 52.2 to 31.7 mm.

Floorplan and tree
~~~~~~~~~~~~~~~~~~

The floorplan takes release 1.3's 388 signal pins exactly, from a file of
``place_pin`` commands written from release 1.3's final layout
(``rev2/pins.tcl``), since the pin placer moves pins with the netlist and the
SoC's routing to the block must stay. The port buffers are held from
placement on, because setup repair at placement merged one of them into the
gate behind it. The tree is built to 36 ps of clock-path slew, against 42 ps
for release 1.x, because the gated branches lengthen the trunk and one
routed trunk net of 66 um read 52.9 ps against the 50 ps limit (run 19).

Spares
~~~~~~

Release 1.2's spare plan is a stage of release 2.0's flow, so release 2.0
carries spares from its first mask set. The stage runs on the routed layout
ahead of the last repair, with the same settings (30 um squares of 100 cells
or more, one cluster per 100 registers of the control units, 12 spares and a
tie cell a cluster, LVT). The clusters are placed again from the new layout's
logic. In run 19, ten squares at the corners and in the SRAM channels held
fewer than 100 cells and lost their cluster, so release 2.0 has 78 clusters
(50 on the grid, 28 in the units) against 88. The grid clusters kept moved
by 2.4 um on average, and four ``u_fetch`` clusters followed the newly gated
slot registers by 32 to 120 um.

Expected figures
~~~~~~~~~~~~~~~~

The standard-cell area goes from release 1.3's to release 2.0's in these
steps, read from the final layouts of run 16 and run 20 by the names that
the flow gives its cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cells (um2)
     - release 1.3
     - release 2.0
     - change
   * - logic and registers, clock gates included
     - 12,256.7
     - 11,743.6
     - -513.1
   * - clock tree
     - 182.0
     - 234.2
     - +52.2
   * - hold cells
     - 1,206.8
     - 142.6
     - -1,064.2
   * - setup, slew and port buffers
     - 988.1
     - 802.3
     - -185.8
   * - spares and tie cells
     - 145.0
     - 128.5
     - -16.5
   * - total
     - 14,778.6
     - 13,051.2
     - -1,727.4

The feedback gates account for most of the logic's share, and the routed
hold repair for the hold cells. The faster tree and the timing without
crosstalk terms left fewer setup buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - figure
     - release 1.3
     - release 2.0
     - from
   * - power (mW)
     - 83.07
     - 72.75
     - gating 8.4 (run 18), hold repair and scan order about 3 (run 19)
   * - hold cells
     - 15,138
     - 2,225
     - run 20
   * - setup, slow corner (ps)
     - +11.35
     - +41.1
     - run 20

The 78.0 mW goal asks for 5.1 mW. Gating alone gave 8.4 mW in the trial, and
the routed hold repair and scan order serve area, setup and the hold cells
that the gated tree added.

Utilization
~~~~~~~~~~~

The outline and core stay the SoC's, so release 2.0's utilization falls below
the 66% from which the outline was derived. The floorplan and scan check
reports it for release 2.0 against the frozen core of 60,677 um2, and holds it
at 66.5% or less. Runs 19 and 20 read 65.54%.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0's layout, unchanged to the byte, with new timing
models and one more own check. The routed database, DEF, GDS, netlist and
parasitics keep their manifest entries, and only the Liberty files of
``handoff/rev2/`` change.

Timing model grid
~~~~~~~~~~~~~~~~~

Release 2.0's models were filled on release 1.x's grid: the ideal edge, the
block's own port driver (BUFx4_ASAP7_75t_L), BUFx10_L, BUFx3_R, HB1xp67_SL and
HB4xp67_R. The model check drives every input with BUFx2_ASAP7_75t_L in its
last pass and fails where that slew falls on a table point. At light loads
BUFx4 and BUFx2 of the same flavour give nearly the same rising edge, within
0.001 ps at the fast corner at many pins, and at ``apb_paddr[3]`` they met
within 0.0005 ps (7.3335 against 7.3339 ps), which fails the check. The
other grid cells came within 0.01 ps of the check slews at some pin as well,
since their slew curves cross BUFx2's over the range of pin loads.

We therefore chose release 2.0.1's grid from the slews of every buffer and
delay cell of the three flavours, driving each model pin at all three corners
in both modes, and kept the cells that stay on one side of BUFx2's slew at
every pin that a table reads. The own driver leaves the grid, so the second
and third passes of the check lie between grid points too. The grid is the
ideal edge and five cells, in this order:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - cell
     - side of the check slew
     - nearest at any pin, corner and mode
     - fast corner, ``apb_paddr[3]`` rise / fall (ps)
   * - BUFx6f_ASAP7_75t_L
     - below
     - 1.18 ps, 23%
     - 4.50 / 4.32
   * - BUFx3_ASAP7_75t_SL
     - below
     - 0.55 ps, 11.5%
     - 5.72 / 5.42
   * - BUFx2_ASAP7_75t_R
     - above
     - 0.46 ps, 9.6%
     - 8.19 / 7.48
   * - HB1xp67_ASAP7_75t_SL
     - above
     - 2.34 ps, 35%
     - 14.42 / 12.70
   * - HB4xp67_ASAP7_75t_R
     - above
     - 10.1 ps, 207%
     - 23.63 / 22.11

The check driver gives 7.33 / 6.79 ps there, and the own driver 7.33 /
7.36 ps. The two nearest cells bracket every check slew, so the last pass
reads each table between two points at least 0.45 ps and 9% away, a
distance that the fold's 0.5 ps merge of near points cannot close since the
two lie on opposite sides. The span between them is about 20% of the slew,
over which the port figures are close to linear. ``make rev2-model-grid``
reads the slews of the built models and fails where a grid slew lies within
0.4 ps of the check driver's or where a check slew falls outside the grid.
The grid is a setting of release 2.0's build only (``flow/rev2.mk``), so
releases 1.0 to 1.3 keep their grid and their views.

Gate activity
~~~~~~~~~~~~~

Release 2.0 adds 33 register clock gates, each a ``dmu_clock_gate`` on
``clk``. A gate whose enable sticks high still clocks its registers
correctly, so for the column-basis and store gates the bench sees no
difference and only the power rises. We therefore check the enables on their
own. A probe bound into the testbench counts, for every gate, the ``clk``
cycles with ``rst_n`` high and ``scan_en`` low and the cycles in which the
cell's ``ENA`` is high at the rising edge. In the same run it counts the
traffic at the block's ports. Each gate's enabled cycles are then held to a
bound computed from that traffic. The check runs the bench's workload test
and its stalls test with seeds 1 and 2 (``make rev2-gate-activity``).

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12

   * - gate
     - enable
     - gates
     - registers
   * - ``u_colbasis.g_lane[l].g_bank[b].u_capture_gate``
     - ``read_done``
     - 16
     - 2,432
   * - ``u_store.g_sram[i].u_capture_gate``
     - ``read_pending[i]``
     - 4
     - 512
   * - ``u_fetch.g_slot[i].u_slot_gate``
     - ``beat_ready & write_slot[i]``
     - 3
     - 471
   * - ``u_out.g_entry[i].u_entry_gate``
     - ``s7_valid & (tail == i)``
     - 10
     - 620

The probe counts these at the ports:

- cycles with ``s_pix_tready`` high, pairs accepted and lines (accepted
  ``s_pix_tlast``)
- per 256-pair window of the line, the cycles with ``s_pix_tready`` high and
  the pairs accepted, with the line position rebuilt from ``tlast`` and
  ``tuser`` at the port
- cycles with ``s_fetch_tready`` high and fetch beats accepted
- output beats accepted at ``m_pix``

Bounds
^^^^^^

Most enables are decoded from a one-hot or windowed select, so their counts
follow from the port counts exactly, apart from a cycle or two at the edges of
the counting window. For these we allow a margin of 0.5% of the run's cycles,
which is far above the edge effects and far below what a stuck enable adds.
The store's reads depend on the coefficient unit's order, so its bound is an
estimate with a relative margin of 25%.

- **Column basis.** A lane reads bank ``pair_count[10:8]`` in every cycle in
  which the pixel input is ready and no load is granted, whether or not a pair
  arrives, and ``read_done`` follows one edge later. A bank's enabled cycles
  are therefore at most the ready cycles while the line position lies in its
  window. With 1,920 pairs a line, banks 0 to 6 are read for 256 pairs and
  bank 7 for 128, that is 8,704 and 4,352 pairs in the workload's 34 lines.
  Bank 0 also takes the ready cycles between lines. Exactly one bank of a lane
  is selected, so the eight banks of a lane together stay below the input's
  ready cycles.
- **Store.** The coefficient unit reads four weight words for every block of
  16 pairs and one row-basis word a line. A half's lower SRAM holds the
  weights of pairs 0 to 1023 (256 words), and the upper one the rest and the
  row bases. The bound of a lower SRAM is a quarter of the pairs accepted in
  windows 0 to 3, and that of an upper SRAM a quarter of the pairs in windows
  4 to 7 plus one word a line, each plus 25%. The lines are not split
  between the two halves, so the bound is loose for the half that holds
  fewer block rows. The stalls runs read 288
  row-basis words for 256 lines, 12.5% over one a line, which the margin
  covers.
- **Fetch slots.** The slot under the write pointer is clocked in every cycle
  after ``s_fetch_tready`` was high, with or without a beat, so one slot
  stays open through every idle stretch. The pointer moves with each beat,
  and a beat written to another slot takes a ready cycle from this one. With
  ``T`` ready cycles and ``B`` beats a slot is enabled in at most
  ``T - B + ceil(B / 3)`` cycles. The three slots together are enabled in at
  most ``T`` cycles. The per-slot bound is close to 100% in a run with few
  beats, and there the sum catches a stuck slot.
- **Output FIFO.** The entry at the tail takes every arriving beat and keeps
  it only when the tail moves, so each entry, and all ten together, are
  enabled in at most as many cycles as there are output beats.

Every gate must also open at least once. The workload's sink never pauses, so
the tail stays at entry 0 and entries 1 to 9 stay closed there. For the FIFO
entries this rule is applied to both stalls runs, and for the other groups to
the workload.

Measured shares
^^^^^^^^^^^^^^^

The shares are enabled cycles over counted cycles, as minimum and maximum over
the gates of a group. The bound is given for the gate with the highest share.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18

   * - group
     - workload
     - stalls, seed 1
     - stalls, seed 2
   * - counted cycles
     - 70,214
     - 60,347
     - 59,667
   * - column basis
     - 6.20 to 13.51% (bound 19.48%)
     - 0 to 66.71% (bound 67.64%)
     - 0 to 67.40% (bound 68.33%)
   * - store
     - 0.64 to 11.67% (bound 15.50%)
     - 0.21 to 6.79% (bound 16.97%)
     - 0.22 to 6.87% (bound 17.16%)
   * - fetch slots
     - 2.55 to 94.44% (bound 94.94%)
     - 29.36 to 35.54% (bound 99.05%)
     - 31.93 to 34.05% (bound 99.03%)
   * - output FIFO
     - 0 to 92.97% (bound 93.47%)
     - 3.38 to 18.05% (bound 54.80%)
     - 3.07 to 18.19% (bound 55.42%)

The workload's means over the gates of a group match release 1.3's enable
activities in the section Register gating (11.8%, 5.8%, 33.2% and 9.3%).
The stalls test has lines of 128 pairs, so only bank 0 of each lane is read.
It is read in every cycle in which the input is ready, 67% of the run, while
pairs arrive in 54%. This is the largest share that the check accepts.

Planted faults
^^^^^^^^^^^^^^

``make test-gate-activity`` forces one gate's ``ENA`` high for the whole of
all three runs, for one gate of each group. A fault passes only when the check
fails and names the forced gate.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 22

   * - forced gate
     - workload
     - stalls, seed 1
     - stalls, seed 2
   * - ``u_colbasis.g_lane[1].g_bank[5]``
     - 100% over 12.90%
     - 100% over 0.50%
     - 100% over 0.50%
   * - ``u_store.g_sram[2]``
     - 100% over 15.50%
     - 100% over 16.97%
     - 100% over 17.16%
   * - ``u_fetch.g_slot[1]``
     - 100% over 67.41%, bench fails
     - 100% over 97.60%, bench fails
     - 100% over 97.60%, bench fails
   * - ``u_out.g_entry[3]``
     - 100% over 93.47%
     - 100% over 41.15%, bench fails
     - 100% over 41.18%, bench fails

All four make the check fail with the forced gate named, for example::

   workload: u_colbasis.g_lane[1].g_bank[5].u_capture_gate enabled in 70214 of 70214 cycles (100.00%), bound 12.90%
   stalls_seed1: the 3 gates of fetch enabled in 35471 cycles together, bound 22524; the widest is u_fetch.g_slot[1].u_slot_gate (100.00%)
   GATE ACTIVITY FAIL: 10 faults, gates: u_out.g_entry[3].u_entry_gate

Note that a stuck fetch slot or FIFO entry is not only a power fault. A slot
or entry that still holds a waiting beat is overwritten, and the bench reports
pixel errors and stops early (after 10,760 cycles in the workload with the
fetch slot forced). The bounds of these runs come from the shorter counts,
and the check also lists the store gates of the second block row as never
opened, since the workload stopped before it. The column-basis and store
faults leave the pixels correct and are found by this check alone.

Each check runs its three simulations side by side with four threads each. The
check takes about 2 s and the four faults about 5 s, since the faults run one
after another.

The check runs on release 2.0's RTL in CI and in ``make signoff``. The
equivalence proof of release 2.0's netlist against its RTL carries the
result to the layout.

Release 3.0
-----------

Release 3.0 is the 1.6 GHz grade of release 2.0.2: the same function, ports,
pins and outline, with ``clk`` at 0.625 ns. The port delays stay where the SoC
puts them in absolute time, so the inside budgets of the pixel and fetch ports
shrink by the whole 89 ps. The limits add a throughput of at least
3,190 Mpixel/s on the workload, 1,800 on the high-high-low sink, and at most
89.0 mW, which is release 2.0's 27.9 pJ a pixel at 3.2 Gpixel/s. Its sources
are whole files in ``rev3/rtl`` and ``rev3/constraints``, and the layout is
built in ``build/dmu_rev3`` with ``flow/rev3.mk`` beside release 2.0's.

The bench's clock is made by half periods of whole picoseconds. Half of
0.625 ns would be rounded, and the reset-at-take test predicts the edge of a
core reset 32 to 41 cycles ahead from the nominal period, so the design file
gives ``clk`` a period of 0.626 ns (half cycle 313 ps) and a target of
0.625 ns. The constraints stay at 0.625 ns. The workload's throughput then
reads at most 3,194.9 Mpixel/s, which meets 3,190, and a power figure taken
over the bench's own time is also given scaled to 625 ps (0.16% higher).

Cycle at 625 ps
~~~~~~~~~~~~~~~

Run 23 timed release 2.0.1's layout under release 3.0's constraints. These
are the parts of one cycle at the slow corner, with the figures of that
reading.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - item
     - ps
     - source
   * - period
     - 625
     - 1.6 GHz
   * - setup uncertainty
     - 21
     - the specification's limit
   * - clock to output, scan flop
     - 58 to 82
     - SDFHx1 and SDFHx4 at their loads
   * - setup, scan flop
     - 17 to 25
     - SDFHx1; 50 at an SRAM pin, which the cell derate does not reach
   * - late derate on the data path
     - about 25
     - 5% of some 500 ps of cells and wires
   * - skew inside one clock branch
     - 5 to 15
     - after the common path's pessimism is removed
   * - skew between branches
     - 36 to 50
     - 10% of the uncommon part of a 363 ps tree
   * - logic inside one branch
     - about 476
     - (625 - 21 - 70 - 20 - 14) / 1.05
   * - logic between branches
     - about 447
     - with 45 ps of skew

Port paths count from the mean clock arrival, late-derated, to a register that
captures early-derated, so they pay the whole skew between branches, 36 to
56 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - port
     - outside (ps)
     - inside (ps)
     - left for buffer, wire and logic
   * - ``s_pix_*``
     - 285
     - 319
     - about 250 after setup and 47 ps of skew
   * - ``m_pix_tready``
     - 320
     - 284
     - about 215
   * - ``s_fetch_*``
     - 355
     - 249
     - about 180

The logic of a stage must therefore stay under about 450 ps at the slow corner,
some 15 full-adder or complex-gate levels, and a port's logic under about five
levels after its buffer.

Failing groups and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - group (run 23, routed)
     - worst (ps)
     - fix in
     - why
   * - ``s_pix_*`` to ``u_pix_in`` and to the ``u_colbasis`` counters
     - -47.4, -32.4
     - RTL
     - 14 levels after the port: the credit adder, the pair counters'
       increment and the grant sit behind ``pix_accept``. Both outcomes are
       worked out from registers, and the counters apply the last cycle's beat
       from registers of their own.
   * - ``s_fetch_*`` to ``u_fetch``
     - -45.4
     - flow
     - five levels, of which four are hold padding. The inputs go straight into
       their registers, so no RTL change shortens them; the padding is twice
       what hold needs (below).
   * - ``m_pix_tready`` to ``u_out``
     - -40.1
     - flow
     - 11 levels where the RTL already picks one of two next states; the
       repair at 0.714 ns had no reason to keep that structure, and one hold
       buffer sits on the path although hold has 11.5 ps without it.
   * - ``u_cdc``, ``u_pix_in`` to ``u_interp``
     - -35.8, -16.8
     - RTL
     - the bracket compares the code with five levels, takes the priority and
       then selects the span and reciprocal, all in stage 2. The compares move
       a stage early, on the beat's own copy.
   * - ``u_coef``, ``u_colbasis`` to ``u_mac``
     - -34.9, -28.1
     - RTL
     - a 10 x 4 multiply with its carry chain in stage 3, behind the fan-out of
       the coefficient to both lanes and of the basis to five planes. The
       products become carry-save rows (below).
   * - ``u_mac`` to ``u_mac``
     - -32.9
     - RTL
     - the sum of the two half sums, rounding and saturation in stage 5.
   * - ``u_interp`` to ``u_interp``
     - -33.4
     - RTL
     - the six-row blend sum in stage 7, and the fraction products in stage 4.
   * - ``u_coef`` to ``u_coef``
     - -34.5
     - flow
     - the coefficient engine's 8 x 4 multiply, 13 levels with the skew of one
       branch (-12 ps); it met at placement once the repair ran to the end.
   * - ``u_store`` to the SRAM write data
     - -35.5
     - flow
     - a delay cell and four weak RVT inverters in front of the pin. The delay
       cell gives the 43 to 50 ps of hold that the pin needs at the fast
       corner, but 129 ps at the slow one, and the inverters cost another
       250 ps there; sizing, not the padding, is what fails.
   * - skew between branches
     - -36 to -50
     - flow
     - the tree's 363 ps of insertion delay (405 ps at 0.625 ns with release
       2.0.1's settings) costs a tenth of itself on every path between units.
   * - ``u_fetch`` to the column-basis SRAMs, ``u_store`` internal
     - -15.0, -10.1
     - flow
     - wire and sizing only.

No group needs the floorplan: wires are 0.4 to 18.6% of the failing paths'
delay, the column-basis buses do not fail once routed, and the SRAMs stay
where release 2.0.1 has them.

Padded port paths
~~~~~~~~~~~~~~~~~

Run 23's port windows separate the hold padding on each input path. A fetch
data input that needs padding has a setup slack of about +160 ps at the slow
corner without it, and a hold slack of -35 ps at the fast corner. The delay
cells give about 2.5 times their fast delay at the slow corner, so the 41 ps
that hold needs at the fast corner, with the ECO's 6 ps margin, cost about
105 ps at the slow one and leave 55 ps of setup. The repair at 0.714 ns put in
72 to 80 ps at the fast corner, with three or four cells, because its setup
guard had room to spare; at 0.625 ns the same guard stops it at the setup
slack. The inputs that need no padding hold by 25 to 32 ps and have 30 to
41 ps of setup. One padded fetch path thus fits both windows with the input
registers against the north pins as they are, delay cells for the padding,
and the registers clocked within the 30 ps of the mean arrival that the
specification allows; clocking them earlier would trade 1 ps of setup for
about 1.4 ps of padding at the slow corner, and is not used. The pixel data
inputs are the same case (S0 up to +225 ps, H0 down to -25 ps), and the
pixel control inputs need no padding.

RTL changes
~~~~~~~~~~~

Every change keeps each port's values in every cycle, and the lockstep check
(``make rev3-lockstep``) runs every bench test on release 2.0.2's and release
3.0's RTL side by side and compares every output at every clock edge. The MAC
and the interpolator, whose arithmetic is split across stages anew, are also
compared on their own with random and extreme operands
(``make rev3-unit-lockstep``).

- Pixel input. The credit count, the credit flag and the grant are worked out
  for both values of ``pix_accept`` and picked by it. The pair index is kept
  as the value before the last cycle's beat and brought up to date from the
  stage-0 registers, which already hold that beat's valid, last and first
  bits, so the increment leaves the port's path. Its compare with the width
  is made on both candidates ahead of the pick.
- Column-basis counters. Each of the four replicas registers the handshake
  and applies it in front of the SRAM address, from the kept index and its
  successor, which is registered beside it.
- Line decision. A line start's outcomes (correction flag, line, next line,
  height flag, lateness events) are worked out for both values of
  ``s_pix_tuser`` from registers, and the handshake picks one.
- Frame start. Each configuration copy keeps the three compares that a frame
  start makes on it (startable, taller than one line, wider than one pair),
  written with the copy.
- Bracket. The compares of the code with the five levels and the priority are
  made from the stage-1 code on the beat's own copy, and registered into
  stage 2. A copy is written only when no beat from stage 0 on reads it, so
  the copy a beat selects is the same in stages 1 and 2. Stage 2 then selects
  the hit plane's level and reciprocal from registers alone, and one subtract
  of the code gives the span, in place of eight.
- MAC. Each plane offset is the sum of four products of a 10-bit value and an
  8-bit coefficient. Stage 3 forms the 32 rows of coefficient bit times value,
  ten bits wide with the sign bits inverted (Baugh and Wooley), and reduces
  them to seven rows by four levels of 3:2 compressors. Only the bits that
  the rows' shapes can make nonzero are registered. Stage 4 adds the constant
  that takes back the inverted signs with the rounding constant 64, reduces
  the eight rows to two by four more levels, and keeps bits 19:7 of both with
  the carry into bit 7. Stage 5 adds them and saturates, as before. The offset
  reaches stage 5 in the same cycle.
- Fraction products. Stage 4 leaves both products as two carry-save rows; of
  the low one, with its rounding constant, only bits 17:8 and the carry of
  the bits below are kept, and one more level joins the high rows with one
  low row. Stage 5 adds three rows and the carry.
- Blend. Stage 6 compresses the eleven partial-product rows to four rows
  instead of six, so stage 7 adds four.

The registers of each unit after synthesis, against release 2.0.1's:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - unit
     - release 2.0.1
     - release 3.0
     - change
   * - ``u_mac``
     - 5,044
     - 4,383
     - stages 3 and 4 in carry-save form; bits that the row shapes hold at
       zero have no register
   * - ``u_interp``
     - 1,792
     - 1,744
     - six bracket registers a subpixel, 29 more for the fraction rows, 44
       fewer for the blend rows
   * - ``u_colbasis``
     - 2,798
     - 2,822
     - the handshake and the successor of the kept index in each counter
       replica
   * - ``u_cdc``
     - 354
     - 360
     - three compares a configuration copy
   * - all
     - 15,193
     - 14,547
     -

The utilization ceiling of the frozen core is 66.5%. Release 2.0.1's netlist
reads 65.54%, and release 2.0.1's RTL synthesized at 0.625 ns read 66.34%, so
the shorter period alone took 485 um2 of the 580 um2 of room. With the changes
above the netlist reads 65.00%, 646 registers fewer than release 2.0.1, and
910 um2 remain under the ceiling (run 24).

Clock gates
~~~~~~~~~~~

Release 2.0's gates stay, each enable a register of the cycle before or a
function of such registers. None of their enable paths failed in run 23 but
one in ``u_store`` (-6.0 ps, a tag compare into the enable of an SRAM's gate),
which the flow's repair closes. The enables of the 16 column-basis SRAM gates
now come through the counter replica's select of the kept index or its
successor, and the bank compare, all from registers of the cycle before.

Power
~~~~~

Release 2.0.1 reads 72.749 mW on the workload at the typical corner. Of that,
about 2.8 mW is leakage, most of it in the SRAMs, and the rest scales with the
clock: 69.9 mW x 714/625 gives 79.9 mW at 1.6 GHz, or 82.7 mW with the
leakage. Release 3.0 has 646 registers fewer, whose clock pins take about
1.1 mW at that rate, and a few percent more cell area for the shorter
period. We therefore expect 82 to 86 mW against the limit of 89.0 mW. The
SRAMs' energy comes from a typical-only view, so the estimate is no better
than that view. Sign-off read 78.86 mW over the bench's 0.626 ns cycles
(78.99 mW at 0.625 ns), with 2.78 mW of leakage and 11.92 mW in the clock
tree (run 26).

Placed and routed timing
~~~~~~~~~~~~~~~~~~~~~~~~

The placement estimates carry the crosstalk terms of the sign-off aim, and at
this period they read 40 to 110 ps worse than the routed layout: trial 10 of
run 24 read -126.6 ps placed and -12.4 ps routed. Timed as the tree stage
times it, without those terms, its placement read -38.1 ps. We judge
RTL changes on both placed readings, and routing on the routed one.

Flow
~~~~

Release 3.0 runs release 2.0's stages with three settings of its own, each
found from the routed paths of a trial (run 25):

- Placement keeps the port delays as the constraints give them. The
  placement's sign-off aim grows them toward the period of a missed clock,
  which sent the repair after port paths that sign-off never sees.
- The clock tree is built with SLVT buffers above the leaves, to 38 ps of
  slew. Its insertion delay at the slow corner falls from 395 to 305 ps, and
  with it the skew that the derates put on port paths and on paths between
  gated branches, about a tenth of the insertion delay.
- The routed hold pass repairs only the ends that miss, with 10 ps of setup
  kept in hand. It pads each fetch and pixel data input with one or two delay
  cells, to its need at the fast corner, which is what the padded port paths
  above call for.

The floorplan, SRAM placement, power grid, manufacturability rules, spare
stage and scan order by leaf are release 2.0.1's, and each is checked again
on the new layout by the own checks.
