Interface specification
=======================

Sylvanite-DMU corrects the mura of one micro-OLED panel. It takes 10-bit RGB
pixels two at a time on a 64-bit AXI4-Stream, adds to each subpixel an offset
rebuilt from a rank-4 model of the panel, and sends the result out on a second
64-bit stream. The model arrives on a 128-bit fetch stream from the display DMA.
Software sets the frame size, the calibration gray planes and the enable over
APB3. This document states what is seen at the ports and registers, fully
enough to verify the block from.

``NUM_PLANES`` (written P below) is the number of calibration gray planes. It
is 5 in this release.

Ports
-----

All signals of one interface are sampled on the rising edge of its clock. The
core interfaces run on ``clk`` and APB on ``pclk``. The two clocks are
asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - clk
     - core reset, active low, synchronous
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz
   * - ``presetn``
     - in
     - pclk
     - APB reset, active low, synchronous
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - clk
     - pixel input handshake; ``s_pix_tready`` comes from a register
   * - ``s_pix_tdata[63:0]``
     - in
     - clk
     - a pixel pair (see `Pixel format`_)
   * - ``s_pix_tlast``
     - in
     - clk
     - last beat of a line
   * - ``s_pix_tuser``
     - in
     - clk
     - first beat of a frame
   * - ``m_pix_tvalid``, ``m_pix_tready``
     - out, in
     - clk
     - pixel output handshake
   * - ``m_pix_tdata[63:0]``, ``m_pix_tlast``, ``m_pix_tuser``
     - out
     - clk
     - the corrected pair, with the input beat's ``tlast`` and ``tuser``
   * - ``s_fetch_tvalid``, ``s_fetch_tready``
     - in, out
     - clk
     - fetch stream handshake; ``s_fetch_tready`` comes from a register
   * - ``s_fetch_tdata[127:0]``
     - in
     - clk
     - record word (see `Fetch records`_)
   * - ``s_fetch_tuser[1:0]``
     - in
     - clk
     - record type, taken from the first beat of a record
   * - ``s_fetch_tlast``
     - in
     - clk
     - last beat of a record
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 response
   * - ``irq``
     - out
     - pclk
     - level interrupt, from a register
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, pclk
     - scan chains; ``scan_out`` reads 0 while ``scan_en`` is 0

Every output is driven from a register, apart from ``scan_out`` and bits 31:30
and 63:62 of ``m_pix_tdata``, which are tied to zero. Every input of the fetch
stream goes straight into a register, with no logic in front of it.

Pixel format
------------

A beat holds two horizontally adjacent pixels. The even column is in bits 29:0
and the odd column in bits 61:32, each as {R, G, B} of 10 bits, so R of the
even pixel is ``tdata[29:20]`` and B of the odd pixel is ``tdata[41:32]``. Input
bits 31:30 and 63:62 are ignored. Output bits 31:30 and 63:62 are zero.

A frame is ``HEIGHT`` lines of ``WIDTH`` pixels, both multiples of 32, at most
3840 x 3552 and at least 32 x 32. Its first beat carries ``tuser``, and the last
beat of every line carries ``tlast``. Lines and columns are counted from the
accepted beats, so gaps in ``s_pix_tvalid`` change nothing.

Correction
----------

The panel is divided into blocks of 32 x 32 pixels. Block b of block row n
covers columns 32b to 32b+31 and lines 32n to 32n+31. All values below are
two's complement unless marked unsigned, and ``>>>`` is an arithmetic shift
right (towards minus infinity).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - format
     - source
   * - column basis ``u(x, c, r)``
     - signed 10 bit
     - column-basis record, per column x, color c, rank r
   * - row basis ``v(y, c, r)``
     - signed 8 bit
     - row-basis record, per line y
   * - weight ``w(b, p, c, r)``
     - signed 8 bit
     - weights record, per block, plane p
   * - coefficient ``k(b, y, p, c, r)``
     - signed 8 bit
     - ``sat8((w * v + 64) >>> 7)``
   * - plane offset ``o(x, y, c, p)``
     - signed 12 bit, quarter codes
     - ``sat12((S + 64) >>> 7)`` with ``S = sum over r of k * u``
   * - blended offset ``d``
     - signed 12 bit, quarter codes
     - see below
   * - output code
     - unsigned 10 bit
     - ``clamp(x + ((d + 2) >>> 2), 0, 1023)``

``sat8`` and ``sat12`` saturate to the signed range of 8 and 12 bits. Colors are
numbered R = 0, G = 1, B = 2 and ranks 0 to 3.

Blend. For a subpixel code ``x`` (10 bit) and the plane levels ``g(0)`` to
``g(P-1)`` and reciprocals ``q(0)`` to ``q(P-2)`` of the configuration that the
beat carries:

* if ``x < g(0)``, ``d = o(0)``;
* otherwise, if ``x >= g(P-1)``, ``d = o(P-1)``;
* otherwise ``p`` is the largest index below P-1 with ``g(p) <= x``, and
  ``f = min(256, ((x - g(p)) * q(p) + 128) >> 8)`` (unsigned), and
  ``d = o(p) + (((o(p+1) - o(p)) * f + 128) >>> 8)``.

Software sets ``q(p)`` to ``round(65536 / (g(p+1) - g(p)))`` with increasing
levels; the formulas above hold for any register contents.

A beat passes uncorrected when any of these holds. Its six output codes then
equal its input codes, with the same latency.

* ``ENABLE`` is 0 in the configuration that the beat carries.
* Its line is not corrected (see `Lateness`_), or the column basis is not
  loaded (``STATUS.LOADED`` is 0) or is being loaded when the line starts.
* Its column is at or beyond ``WIDTH``, or its line at or beyond ``HEIGHT``.
* No beat with ``tuser`` has been accepted since the core reset.
* Its line started with a beat that did not follow a ``tlast`` beat (a frame
  start in the middle of a line). Such a beat is counted as column 0 of line 0
  of a new frame. After a core reset, the first beat accepted counts as
  following a ``tlast`` beat.
* Its line is line 0 of a frame that started before every line of the
  previous frame had started (a frame cut short). The coefficient unit has
  then prepared another line.
* A parity error was found in the column-basis word of either of its pixels.
  This also sets ``STATUS.PARITY`` when the beat would otherwise have been
  corrected.

Latency and flow control
------------------------

A beat is accepted at a rising edge of ``clk`` with ``s_pix_tvalid`` and
``s_pix_tready`` high. It is offered on ``m_pix`` (``m_pix_tvalid`` high with its
data) 8 cycles after the accepting edge when the output is free, and leaves at
the first edge after that with ``m_pix_tready`` high. Beats leave in the order of
acceptance.

The latency bound: every beat is offered at most 11 cycles after its accepting
edge, provided that ``m_pix_tready`` was high at every edge in between.

No stage stalls. Beats that the output cannot send wait in a FIFO of 10 entries
behind the output register. The admission control keeps 11 credits.
Accepting a beat spends one, and a beat that leaves returns one through two
registers, so ``s_pix_tready`` is high exactly when a credit is free (and the
core is out of reset and holds a valid configuration). The round trip from an
accepting edge to the return of its credit is 11 cycles, so with ``m_pix_tready``
held high the input runs at one beat per cycle with no bubble, at line and
frame boundaries too. Throughput is 2 pixels per cycle, 2.8 Gpixel/s.

Fetch records
-------------

The fetch stream carries records. A record is one or more beats with the same
``s_fetch_tuser``, the last of which has ``s_fetch_tlast``. The type is taken from
the first beat. An accepted beat is held in an input register for one cycle
and then enters a skid buffer of three entries, where the first beat of a
record waits. ``s_fetch_tready`` comes from a register (see `Fetch flow
control`_).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - tuser
     - record
     - beats
   * - 0
     - column basis
     - ``WIDTH`` beats, beat x being column x's word
   * - 1
     - row basis
     - one beat, for one line
   * - 2
     - weights
     - a header beat, then ``WIDTH / 32 * WEIGHT_WORDS`` beats
   * - 3
     - reserved
     - discarded up to its ``tlast``, sets ``STATUS.MALFORMED``

Column-basis word. Element e = 4c + r is ``u(x, c, r)`` in bits 10e+9 to 10e.
Bits 127:120 are parity: bit 120+j makes bits 15j+14 to 15j, together with
itself, hold an even number of ones (j = 0 to 7).

Row-basis word. Element e = 4c + r is ``v(y, c, r)`` in bits 8e+7 to 8e. Bits
107:96 hold the line number y and bits 109:108 the frame number. Other bits are
ignored.

Weights. The header beat holds the block row number n in bits 6:0 and the frame
number in bits 9:8. Other bits of the header are ignored. A block has 12P
weights in ``WEIGHT_WORDS = ceil(12P / 16)`` words, which is 4 for P = 5. Weight
i = 12p + 4c + r of block b is byte i mod 16 (bits 8(i mod 16)+7 to
8(i mod 16)) of data beat ``b * WEIGHT_WORDS + i / 16`` (counting data beats
from 0). Unused bytes are ignored.

Frame numbers. The core counts frames modulo 4. The first frame after a core
reset is frame 0. A record names a line: a row basis its own line, and a weights
record the first line (32n) of its block row. A named line of the current frame
that has started, or any line of the previous frame, makes the record stale. It
is dropped whole and counted in ``DROP_COUNT``. A line of the current frame that
has not started, or of the next frame, makes the record current. A record of
frame F+2 (modulo 4) is dropped and counted too.

A record is judged when its first beat leaves the skid buffer, against the
position after the edge before. A record accepted at edge t can leave at edge
t+2 at the earliest, so a line or frame that starts at edge t or t+1 counts as
started for it. A record that waits behind other beats, or for its block row
to be held by the store, is judged again in every cycle until it leaves. One
that waits for its block row leaves at the earliest two edges after the
accepting edge of the line whose start gives its block row a half. The data
beats of a weights record are judged in the same way, each as it leaves
the skid buffer.

Checks. A record whose ``tlast`` comes on any beat other than its expected last
beat is malformed and sets ``STATUS.MALFORMED``. Its beats up to ``tlast`` are
discarded from the point of the fault, so a short weights or column-basis
record leaves its data incomplete, and a long one is discarded after its
expected length. A beat that carries an early ``tlast`` is discarded. A record
with no ``tlast`` on its expected last beat keeps its words up to that length,
but its weights stay incomplete (or ``LOADED`` stays 0). A row-basis record
with no ``tlast`` on its first beat is malformed and discarded. Such a record,
and a weights record whose header carries ``tlast``, is judged malformed only.
It is neither tested for staleness nor counted in ``DROP_COUNT``. The length
check applies to every record, including one dropped as stale, so a record
can set both ``DROPPED`` and ``MALFORMED``. A weights record for a block row
beyond the frame's height waits until its frame has passed, and is then
dropped as stale.

Record order. Software sends, for each block row n of each frame, the weights
of block row n and then the row bases of its lines 32n to 32n+31 in order, and
moves on to block row n+1. Column-basis records may stand between any two
records. A current record is held in the skid buffer, with ``s_fetch_tready``
low, until the store has room for it (see `Store`_). Because the store's room
follows the pixel line count alone, and the pixel input never waits for the
fetch stream, no order can deadlock: a held record is written once its block
row's turn comes, or dropped as stale once its line has started.

Fetch flow control
------------------

A beat accepted at edge t is in the input register until edge t+1, when it
enters the skid buffer. ``s_fetch_tready`` is high after edge e exactly when
the core holds a configuration and the number of beats in the skid buffer after
edge e, plus one if ``s_fetch_tready`` was high at edge e, is at most two. A
beat that may have been accepted at edge e is counted in this way whether or
not it came.

While the store and the banks take every beat as it reaches the head of the
skid buffer, ``s_fetch_tready`` stays high and the stream runs at one beat per
cycle. When the head is held, at most two more beats are accepted behind it,
which fills the skid buffer. ``s_fetch_tready`` then stays low, and rises at
the edge at which the head leaves.

Store
-----

The store has two halves of 512 words. Each half holds the weights of one block
row (words ``b * WEIGHT_WORDS + i``) and the row bases of its 32 lines (word
480 + y mod 32). The halves take turns through the sequence of block rows
(frame f, block row 0, 1 and so on, then frame f+1): at any time one half holds
the block row of the line in progress (the current half) and the other the next
block row in the sequence.

* When the first beat of block row n+1 is accepted, the half of block row n is
  released and given to the block row after n+1, and its contents are marked
  empty.
* At a frame start, the half that holds block row 0 of the new frame becomes
  current, and the other half is given to the next block row in the sequence
  unless it holds it already (block row 0 of the next frame when ``HEIGHT`` is
  32). If neither half holds block row 0 (a frame cut short), both are
  released and given to block row 0 and the block row after it in the
  sequence.
* After a core reset the halves hold block rows 0 and 1 of frame 0.
* Once every line of a frame has started, the line prepared next is line 0 of
  the next frame.

A current record whose block row is not held by either half waits until one
is. The store gives its read port to the coefficient unit first. A fetch write
waits in a one-word buffer for a cycle with no read of the same half. A write
to the other half goes ahead in the same cycle as a read. When the port is free,
a word is written three cycles after its beat is accepted on ``s_fetch``.

The coefficient unit reads a half for each line's preparation (the line's row
basis and the ``WEIGHT_WORDS`` words of block 0, in consecutive cycles), for
each block after block 0 of a corrected line in progress (``WEIGHT_WORDS``
words), and in the second cycle after every line start (the next line's row
basis). While every line has at least ``WIDTH`` pixels, a fetch write waits at
most 10 cycles in its buffer with P = 5. This longest wait comes when a line's
last input is written 5 cycles before its first beat is accepted, so that its
preparation runs straight into the next line's.

Lateness
--------

A line is corrected when, at the accepting edge of its first beat, its
coefficients for block 0 are ready. The coefficient unit starts that work when
the line's row basis has been written to the store, its block row's weights
are complete, and the line before has started, whichever comes last. The line
before is the last line that started, one at or beyond ``HEIGHT`` included. It
takes exactly 9 cycles with P = 5, whose blocks have four weight words (8
cycles with P up to 4). So, with the store's port free, a line is corrected if
its row basis and its weights' last word were written at least 9 cycles, and
accepted on ``s_fetch`` at least 12 cycles, before the accepting edge of the
line's first beat (and the line before started at least 9 cycles earlier,
which the 16 beats of any line ensure). A row basis accepted 11 cycles before
is late.

A line that passes uncorrected for this reason sets ``STATUS.ROW_LATE`` when its
row basis was the later of the two or missing, and ``STATUS.WEIGHTS_LATE`` when
its weights were the later or incomplete (both when both are missing, or
when both were completed at the same edge). An input written at the accepting
edge of the line's first beat, or later, counts as missing. When the line
before started less than 9 cycles earlier and both inputs were written no later
than the edge after that start, both flags are set, and it may set both when
one input was missing too. That needs a line shorter than 16 beats. After a
line before of fewer than 16 beats, a line may also be corrected with an input
written one cycle later than the rule above gives. It may also be late with an
input accepted 12 cycles before its first beat, when the line before started at
the edge after that acceptance (a line before of at most 11 beats), because the
coefficient unit's read after that line start delays the write by one cycle.
Lines that pass uncorrected for any other reason (``ENABLE`` at 0, the column
basis not loaded or being loaded, at or beyond ``HEIGHT``, before the first
frame start after a core reset, or line 0 of a frame cut short) set no flag.

Lateness is judged only for a line that would otherwise be corrected. Each
line that sets ``ROW_LATE``, ``WEIGHTS_LATE`` or both adds one to
``LATE_COUNT`` (bits 15:8 of ``DROP_COUNT``, new in release 1.1), modulo 256.
The count follows the event, not the flags, so a line that is late while its
flag is already set still counts, and clearing the flags leaves the count as
it is. Lines that pass uncorrected for the other reasons above are not
counted.

Column-basis load
-----------------

A column-basis record may come at any time. The load begins two edges after the
record's first beat reaches the head of the skid buffer (at the earliest at the
edge after its accepting edge), or three edges after if another column-basis
record's last beat left the skid buffer at that edge. If the ``tlast`` beat
that ends the line in progress is accepted later, the load begins at its
accepting edge. When a line's first beat is accepted at the edge where the load
would begin, the load waits for the end of that line. Once the load has begun,
the fetch unit owns the banks' ports and ``STATUS.LOADED`` is 0 until the
record ends. Every line whose first beat is accepted after the load begins, up
to and including the edge after the record's last beat leaves the skid buffer,
passes uncorrected. ``STATUS.LOADED`` is set at the record's last beat when the
record has the expected length, and stays 0 when it is malformed. Words are
written in order, one a cycle while the stream delivers them.

Registers
---------

All registers are 32 bits wide at word addresses. ``apb_pready`` is high in
every cycle outside reset, so every access takes the two APB cycles. An access
to an address that is not listed (an address with bits 1:0 not zero among
them) returns ``apb_pslverr`` high and reads zero.
Writes to read-only fields are ignored. Reserved bits read zero.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: correct pixels
   * - 0x004
     - ``WIDTH``
     - RW
     - 3840
     - bits 11:0, pixels a line
   * - 0x008
     - ``HEIGHT``
     - RW
     - 3552
     - bits 11:0, lines a frame
   * - 0x00C
     - ``COMMIT``
     - RW
     - 0
     - write bit 0 = 1 to send the configuration; reads bit 0 ``BUSY``
       (a transfer in progress), bit 1 ``VALID`` (the core holds a
       configuration), bit 2 ``CORE_UP`` (the core is out of reset)
   * - 0x010
     - ``STATUS``
     - W1C
     - 0
     - sticky flags, bit 0 ``ROW_LATE``, 1 ``WEIGHTS_LATE``, 2 ``PARITY``,
       3 ``MALFORMED``, 4 ``DROPPED``; bit 8 ``LOADED`` (read only, level);
       bit 16 ``CLEARING`` (read only, a clear in progress)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0, one for each sticky flag; bit 8, ``LOADED`` (new in
       release 1.3)
   * - 0x018
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 7:0, records dropped as stale, modulo 256; bits 15:8
       ``LATE_COUNT``, lines passed uncorrected for lateness, modulo 256
       (new in release 1.1)
   * - 0x040 + 4p
     - ``LEVEL[p]``
     - RW
     - 0
     - bits 9:0, plane level g(p), p = 0 to P-1
   * - 0x080 + 4p
     - ``RECIP[p]``
     - RW
     - 0
     - bits 15:0, reciprocal q(p), p = 0 to P-2

Interrupt. ``irq`` is high while any sticky flag is set together with its bit
in ``IRQ_ENABLE``, or while ``LOADED`` and bit 8 of ``IRQ_ENABLE`` are both 1
(new in release 1.3). It is a register in the ``pclk`` domain. At each ``pclk``
edge it is loaded from ``IRQ_ENABLE`` as it was before the edge, and from the
flags and ``LOADED`` as a ``STATUS`` read whose setup cycle ends at that edge
returns them. In the access cycle of a ``STATUS`` read, ``irq`` therefore
agrees with the value read. A sticky event or a change of ``LOADED`` reaches
``irq`` as it reaches ``STATUS`` (see Status below). A write of ``IRQ_ENABLE``
takes effect at the edge that ends its access cycle and reaches ``irq`` one
edge later.

The ``LOADED`` source (new in release 1.3) reports a level, not a load event.
``LOADED`` stays 1 from an earlier load, so bit 8 set while it is 1 raises
``irq`` one edge after the write. Software that waits for a reload sets bit 8
only after ``STATUS.LOADED`` reads 0. ``LOADED`` falls at a core reset and at
the start of a column-basis load, and ``irq`` from this source then falls with
no action of software. It rises again when a load completes with the expected
length. Every write of ``IRQ_ENABLE`` loads bit 8 from ``apb_pwdata[8]``, so a
driver that changes bits 4:0 and keeps the source must read, modify and write
the register. Bit 8 of ``STATUS`` is read only. Writing ones to ``STATUS``
clears the sticky flags but not this source, which is cleared by writing bit 8
of ``IRQ_ENABLE`` as 0.

Bit 8 written in the first cycles of a core reset, before ``LOADED`` has
fallen in ``STATUS``, can give a short pulse on ``irq``. ``LOADED`` falls at
the edge from which the core is in reset (edge e+2 in `Resets`_) and reaches
``STATUS`` within 4 ``pclk`` cycles, so the pulse ends no later than 4 ``pclk``
cycles after that edge.

Configuration transfer. ``CTRL``, ``WIDTH``, ``HEIGHT``, ``LEVEL`` and ``RECIP``
are shadow registers. Writing ``COMMIT`` with bit 0 set copies them into a held
transfer register and sends that set to the core. ``BUSY`` is high until the
core has taken it and the handshake has returned to idle. When the set does not
wait (see below), ``BUSY`` falls within 8 ``pclk`` cycles of the edge that ends
the write, at the rated clocks. A commit written while ``BUSY`` is high is
ignored. Shadow registers may be written at any time, since the transfer uses
the held copy.

The core keeps two copies of the configuration. A received set is written into
the copy that new beats are not using, and is taken into use at the next
accepted frame start, which flips the copy select. Every beat carries its copy
select to the output, so the last beats of a frame keep that frame's settings.
A set that arrives while beats of the older frame still use the other copy
waits, with ``BUSY`` high, until the last of them has left the output
arithmetic. A set that arrives while an earlier set still waits for its frame
start waits too, with ``BUSY`` high, until that frame start. A set received at
the same edge as a frame start is used from the frame after. The first set
after a core reset is used from the first frame start.

``WIDTH`` and ``HEIGHT`` are read at a frame start, from the copy that the frame
uses. A column-basis or weights record takes its length from the width of the
set that the core received last when the record's first beat is accepted, even
when that set still waits for its frame start. A set that waits in the
transfer register with ``BUSY`` high does not count yet.

Status. The flags are held in the core. ``STATUS`` reads them through
synchronizers, so a flag appears there 2 to 4 ``pclk`` cycles after its event.
``LOADED`` is read through a synchronizer in the same way, and a change of it
appears 2 to 4 ``pclk`` cycles after it (new in release 1.3).
Writing ones to bits 4:0 of ``STATUS`` asks the core to clear those flags. While
the request is in progress ``CLEARING`` reads 1. Ones written during a clear
are sent after it. Unless such ones hold it, ``CLEARING`` falls within 8
``pclk`` cycles of the edge that ends the write, at the rated clocks. An event
in the same cycle as the clear of its flag leaves the flag set.

Counts. Both fields of ``DROP_COUNT`` are counted in the core and Gray coded
across the clock boundary, each on its own. A count appears 2 to 4 ``pclk``
cycles after its event, like a flag. Outside the two windows below, a read
returns a value that the core's count held at some edge at most 4 ``pclk``
cycles before the read's setup cycle and not before the previous read of the
same field. So, modulo 256, a field read twice never runs backwards, and a
read never counts an event that has not happened. Writing ``STATUS`` clears
neither count. In release 1.0 bits 15:8 read zero.

Two windows are excepted. From a core reset until 4 ``pclk`` cycles after it
ends, a read may return any value, because every bit of a count falls at once.
After an APB reset, reads whose setup cycle ends at one of the first two
``pclk`` edges with ``apb_pready`` high may return 0 in both fields, in the
sticky flags of ``STATUS`` and in ``LOADED`` (new in release 1.3), because the
synchronizers restart from 0.

Resets
------

Each reset is synchronous to its own clock and may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 3 ``pclk`` periods and 24 ``clk`` cycles
     - clears the pixel path, counters, FIFO, credits, coefficient sets,
       the store's contents flags, the fetch unit, the core's sticky flags,
       drop count and late count, the configuration-valid bit and
       ``STATUS.LOADED``.
       ``s_pix_tready`` and ``s_fetch_tready`` are low in reset and until the
       core holds a configuration. APB keeps working.
       ``IRQ_ENABLE`` keeps bit 8. ``irq`` from ``LOADED`` falls as
       ``LOADED`` falls in ``STATUS``, 2 to 4 ``pclk`` cycles after the
       core enters reset, and rises again once the column basis has loaded
       (new in release 1.3).
   * - ``presetn``
     - 4 ``pclk`` cycles
     - returns every register to its reset value and ends any transfer or
       clear in progress on the APB side. ``apb_pready`` is low during the
       reset. The core keeps its configuration, flags, counts and data.
       ``DROP_COUNT`` and the flags of ``STATUS`` read 0 at first and then
       the core's values again (see Counts under Registers). The core takes
       no set while ``presetn`` is low (see below).
       ``IRQ_ENABLE`` bit 8 returns to 0 with the register, and ``irq`` is
       low from edge e+2 (see below) until bit 8 or a flag's enable is
       written again. The core keeps ``LOADED``, which reads 0 in the same
       first reads (new in release 1.3).

Each reset is sampled by a register at its port and then by replicated
registers in the units. If the reset is first sampled low at edge e, the logic
behind it is in reset from edge e+2 on, and leaves it two edges after the
reset is first sampled high. Beats and words accepted up to edge e+2 are lost
with the reset, and no transfer is accepted after edge e+2 until the reset has
ended.

Until the first frame start after a core reset, the frame in progress counts
as frame 3 with all its lines started, and its width and height as 0. Beats
accepted in that time start no line, so they never make line 0 of the first
frame late.

After a core reset alone, the APB side sees ``CORE_UP`` fall and rise, and then
sends the last committed configuration again by itself, if one was committed
since the last APB reset. The resend is a transfer, so ``BUSY`` reads 1 until
the core has taken it, and a commit written meanwhile is ignored. A commit
written while ``CORE_UP`` reads 0 is sent once the core is back, in place of
the resend. Beats pass uncorrected, and line counting and store release wait,
until a beat with ``tuser`` is accepted. The column basis must be loaded again.

After an APB reset alone, the handshakes restart from idle. No commit and no
clear is seen by the core, because a request is a level that must rise to be
taken.

The core also samples ``presetn`` through two ``clk`` registers of its own and
takes no set while they read 0, from at most two ``clk`` edges after
``presetn`` reaches the first of them until two ``clk`` edges after it rises
there. The block's constraints hold the wire from the port to that register
within one ``clk`` period. The APB side changes
its transfer register only from edge e+2, so a set that waits in the transfer
when ``presetn`` falls is taken whole before then or not at all. A set that
was not taken is lost with the reset, ``BUSY`` reads 0 afterwards, and
software must commit again.

When both resets are asserted, ``presetn`` must fall at least one ``clk``
period before the ``clk`` edge at which the core leaves its reset, two edges
after ``rst_n`` is first sampled high. Asserting ``presetn`` before releasing ``rst_n`` ensures this. The core
then holds no configuration, and the tready outputs stay low, until the first
commit written after both resets, which it takes at once whichever reset was
released first.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a fetch write and a coefficient read on a store half
     - the read goes first; the write waits in its buffer
   * - a column-basis load and a pixel read of the banks
     - the load waits for the end of the line in progress; lines that start
       during the load pass uncorrected
   * - a commit and a frame start at the same edge
     - the frame keeps the older settings; the new set applies from the next
       frame start
   * - a second commit while beats still use the older copy
     - the set waits in the transfer until those beats have left
   * - a second commit while the first set waits for a frame start
     - the second set waits in the transfer until that frame start
   * - a sticky event and the clear of its flag in the same cycle
     - the flag stays set
   * - a late line while its late flag is set, or in the cycle of its clear
     - the line is counted in ``LATE_COUNT`` either way
   * - a read of ``DROP_COUNT`` while a count changes
     - the read returns the count before or after the change; which is free
   * - a record for a line that has started
     - dropped and counted
   * - a weights record whose block row starts while it is written
     - its remaining beats are dropped, the block row's weights stay
       incomplete, and the record is counted once
   * - a row basis sent twice for a line that has not started
     - the later word is kept; which word the line uses is free, and so is
       whether a second word that comes late makes the line late
   * - a second weights record for a block row that has not started
     - the later record is kept, and the block row's weights are incomplete
       from its header until its last word is written
   * - a commit while ``BUSY`` is high
     - ignored
   * - ``STATUS`` written while ``CLEARING`` is high
     - the new bits are cleared after the current request
   * - a core reset during a configuration transfer
     - the core takes the set again after its reset, from the held transfer
       register
   * - ``IRQ_ENABLE`` bit 8 written as 1 while ``LOADED`` falls (a core
       reset or the start of a column-basis load)
     - bit 8 is set. ``irq`` may be high while ``STATUS`` still reads
       ``LOADED`` as 1, and is low from 4 ``pclk`` cycles after the fall
       until ``LOADED`` rises again (new in release 1.3)
   * - ``IRQ_ENABLE`` bit 8 written as 1 while ``LOADED`` rises
     - ``irq`` rises one edge after the write or at the edge from which
       ``STATUS`` reads ``LOADED`` as 1, whichever is later (new in release
       1.3)
   * - ``IRQ_ENABLE`` bit 8 written in the first access after an APB reset
     - bit 8 is set, and ``irq`` follows ``LOADED`` from one edge after the
       write, by which time ``STATUS`` reads the core's ``LOADED`` again
       (new in release 1.3)
   * - ``STATUS`` written with bit 8 set
     - bit 8 is ignored. Bits 4:0 clear their flags, and bit 8 of
       ``IRQ_ENABLE`` and ``irq`` from ``LOADED`` are unchanged (new in
       release 1.3)
   * - ``IRQ_ENABLE`` written while ``CLEARING`` is high
     - the write takes effect at once and the clear goes on. ``irq`` follows
       the new enables one edge after the write, and the flags as they are
       cleared (new in release 1.3)
