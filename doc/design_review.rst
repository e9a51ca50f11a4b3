Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second round of cases
came later from the same kind of reading. Each finding below gives the failing
case, its severity, the fix now in the specification and RTL, and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A column counter that advanced every cycle read the basis of later
       columns after any input gap, with good parity.
     - high
     - The pair counter and its replicas advance only on an accepted beat,
       reads carry a valid bit, and coefficient sets switch on the beat's
       own block flag.
     - ``stalls`` (random input gaps and output stalls, every pixel checked)
   * - O2
     - One row-basis register was overwritten by the next line's basis while
       the current line still needed it.
     - high
     - Two row-basis registers, current and next line.
     - ``workload`` (row bases sent one line ahead, every pixel checked)
   * - O3
     - Beats left in the FIFO after a stall made every later beat of the
       line exceed the latency bound.
     - high
     - The bound is stated per beat, and admission is held to 11 credits
       returned through two registers (second round, case 1).
     - ``stalls`` (latency assertion on every beat); figure
       ``latency_cycles`` in ``workload``
   * - O4
     - A row basis still waiting in the store's write buffer was read stale
       by the coefficient unit.
     - medium
     - A row basis counts only once written to the SRAM, and the lateness
       deadline counts from that write.
     - ``lateness`` (row basis at the deadline and one cycle either side, and
       during weight reads)
   * - O5
     - Settings taken at a frame start reached the previous frame's last
       beats still in the pipeline.
     - medium
     - Commit register, two configuration copies and a select bit carried by
       every beat.
     - ``config`` (changes between back-to-back frames)
   * - L1
     - A late or rejected row basis kept its store half from being released,
       and every later line went uncorrected.
     - high
     - Halves are released by the pixel line count and at frame start, and
       stale records are dropped and counted.
     - ``lateness`` (last line's row basis delayed and dropped, widths 32 and
       3840)
   * - L2
     - A column-basis write met a pixel read on a single-port bank, and a
       held-off load blocked every record behind it.
     - high
     - The load is a mode granted at the end of the line in progress, lines
       that start during it pass uncorrected, and ``LOADED`` is set at the
       checked end.
     - ``load`` (load started in each cycle around a frame start)
   * - L3
     - After a core reset alone the toggle handshake could miss the resend,
       a frame could start on defaults, and a short reset went unseen by
       the APB side.
     - high
     - Four-phase level handshakes, a configuration-valid bit that holds
       ``s_pix_tready`` low, a resend when ``CORE_UP`` rises, and a minimum
       ``rst_n`` of 3 ``pclk`` periods and 24 ``clk`` cycles.
     - ``resets`` and ``reset_sweep`` (minimum-length ``rst_n`` after odd and
       even commit counts, access in the first cycle after, resets in each
       cycle of a transfer)
   * - L4
     - Clock gates that followed the frame enable froze beats in flight and
       kept synchronous resets out.
     - medium
     - Gate enables follow the valid bits at their own stage and OR in the
       reset.
     - ``config`` (enable toggled between back-to-back frames); the four-state
       reset simulation (``make reset-x``) with correction off and on
   * - L5
     - Status toggles reset on one side raised or lost flags.
     - medium
     - Flags are levels held in the core and cleared by a four-phase request
       from the APB side.
     - ``resets`` (each reset alone after odd and even clear counts)
   * - B1
     - Reserved-track keep-outs of wire plus spacing left no legal M6 or M7
       track.
     - critical
     - Obstructions of minimum width on each reserved track; the rule check
       applies 0.032 or 0.072 um by the width of our shape.
     - rule check on the routed layout (``make rule-check``), seen to fail on
       a planted shape in ``make test-checks``; run 2 reads 0, 0 and 0
   * - B2
     - The SRAM power was counted twice.
     - high
     - The Liberty's figure counts every clocked SRAM, and idle banks are
       clock-gated.
     - sign-off power and IR drop on the routed layout; run 2 reads 80.4 mW
       and 0.42%
   * - B3
     - The MAC array filled the middle band while the row ends stayed empty.
     - high
     - Macros in four corner groups, logic in a cross, MAC lanes over the
       full width.
     - density and congestion maps at placement; the south-west channel
       that overflowed was widened from 8 to 10 um before routing came clean
   * - B4
     - A fetch ``tready`` that depended on the same beat's ``tuser`` was a
       port-to-port path over the period.
     - medium
     - ``s_fetch_tready`` is a register with a two-entry skid buffer.
     - timing of the fetch ports in sign-off; ``records`` (fetch
       backpressure)
   * - B5
     - The 4 ns scan budget failed in functional mode at 0.714 ns.
     - medium
     - In ``func`` chain heads and ``scan_out`` are gated by ``scan_en``, held
       at 0; in ``shift`` the ports are timed at 4 ns.
     - sign-off timing in both modes; run 2 met setup in both, and the
       shift-mode hold miss it showed on a scan input is listed as open

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With a sink that pauses one cycle in three, admission that waited for
       an empty FIFO gave about 1.3 Gpixel/s, below the panel's 1.8.
     - high
     - 11 credits at the west end, spent per accepted beat and returned per
       leaving beat through two registers. The add and clamp moved into the
       output register's stage, so the pipeline is 8 deep and 11 credits
       still give full rate with the sink always ready.
     - ``stalls`` (high, high, low sink, throughput at least 1800 Mpixel/s)
   * - S2
     - Records without frame identity were held or dropped wrongly at the
       frame boundary, costing a whole frame or every line 0.
     - high
     - Records carry a two-bit frame number, compared with the line
       position.
     - ``records`` (late last line and prefetched line 0 at the boundary)
   * - S3
     - After a core reset in mid-frame, later lines were counted from 0 and
       corrected with another line's data.
     - high
     - After a core reset, beats pass uncorrected and nothing is counted or
       released until a beat with ``tuser``.
     - ``resets`` (core reset in mid-frame)
   * - S4
     - An APB reset alone made a toggle handshake look like a new commit or
       a flag clear.
     - high
     - Four-phase level handshakes with the request idle at its reset value.
       The level alone left the core free to take the transfer register in
       the cycles before the APB reset reached it, and a power-up state of
       the APB side before its first reset. The core now also samples
       ``presetn`` through a two-flop synchronizer of its own and takes no
       set while it reads 0, and the constraints hold the wire from the port
       to that synchronizer within one ``clk`` period (ECO 4, releases 1.4,
       2.0.2 and 3.0).
     - ``resets`` (APB reset after odd and even commit and clear counts),
       ``reset_power_up``, ``reset_handshake`` and ``apb_reset_waiting``
   * - S5
     - A second commit overwrote the copy that the previous frame's last
       beats still used.
     - medium
     - A received set waits while beats that use the target copy are in the
       pipeline, or while an earlier set waits for its frame start.
     - ``config`` (second commit right after a frame start)

Closure
-------

Later work that changed the architecture or the floorplan was read against the
same cases before it went in. Each row names the sign-off or own check that
covers it, with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The staleness test of an incoming fetch beat was computed from
       ``s_fetch_tdata`` itself, so the 355 ps outside budget, the port
       buffer and the compare shared one cycle (-22.8 ps at SS, run 5).
     - high
     - The fetch beat is registered at the north edge before any decision,
       with a third skid entry for full rate. The write delay becomes three
       cycles, the acceptance deadline 12 cycles, and a record is judged one
       edge after its accepting edge.
     - sign-off ``slack`` (runs 6 to 9); ``lateness`` (deadline at 11, 12
       and 13 cycles, staleness edges), ``load`` (load edges one cycle later)
   * - C2
     - An input port group with little slack to its first register, such as
       ``pix_accept`` to the counter replicas of all four SRAM groups.
     - medium
     - Every group keeps more than 30 ps at SS; no change needed beyond C1.
     - ``make port-slack`` (run 8: 74.1 ps worst, on ``s_pix_*``)
   * - C3
     - The flow's routed timing read 50 to 60 ps below sign-off's, so the ECO
       repaired paths that met and missed ones that failed.
     - high
     - Routed stages extract as sign-off does, end the layout tool's sign-off
       aim, and read the constraints again after the parasitics.
     - ``make timing-report`` against sign-off on one layout (run 8: within
       4.3 ps); the layout check judges routed slack with no excuse
   * - C4
     - A rebuild of a recorded run could give other figures.
     - medium
     - None was needed: the placement repeats. Stamps now also hash the kit
       files, the sign-off constraint helper and the programs' versions, and
       the GDS no longer carries its write time.
     - two clean builds of one commit, equal to the byte at every stage
       (integration notes)
   * - C5
     - 29 ``VSS`` via stacks from M5 to M8 were missing where SRAM straps
       shared a column with core straps at the south SRAMs' top edge.
     - medium
     - SRAM straps are set two track periods off the core pairs, and the
       grid stage fails on any stack it cannot insert unless it is listed
       with a reason.
     - stack check in the grid stage (0 of 97,848 crossings missing), seen to
       fail in ``make test-checks``; sign-off ``grid`` and ``ir``
   * - C6
     - The constraints set no clock-path transition limit, so a long trunk
       wire could exceed the register pins' slew bar unseen.
     - medium
     - 50 ps on ``clk`` and ``pclk`` clock paths, the tree built to 42 ps;
       no trunk rule (double width does not fit between reserved tracks, and
       double spacing pushed trunk wire onto M5).
     - ``make clock-check`` (every mode and corner), seen to fail on planted
       cases; sign-off ``clocks`` and ``electrical``
   * - C7
     - Two mutants survived with no test: ``u_cdc.rst_n_local`` stuck at 1
       in ``commit_ack``, and a frame bit of the second skid slot's
       staleness test.
     - low
     - Directed phases: a core reset at the take of a waiting set, and a
       record queued behind a waiting load that reaches the head at a frame
       start. The second kept its test after C1 removed the logic it sat in.
     - ``reset_sweep`` and ``records``; sign-off ``mutants`` (30 of 30)
   * - C8
     - Lane 1's 960 read bits left the south SRAMs at the core's south edge
       and crossed to the multiplexer on M6 over the macros, the largest M6
       hot spot.
     - medium
     - The south row is mirrored in y, so both rows' read pins face the band.
     - unit picture and M6/M7 map (runs 7 and 9); route stage worst setup
       before repair -381 to -99 ps

Release 1.1
-----------

The late-line count (``LATE_COUNT``, bits 15:8 of ``DROP_COUNT``) was read
against the specification and the plan before its patch was written, hunting
faults between the parts: the crossing, each reset alone and in mid-count,
reads while counting, scan, the padding rule and timing on both clocks. Five
findings came out. The counter itself was found sound: a late line sets one
or both late events in the same cycle, so it counts once, and the count moves
by at most one Gray step per ``clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first reads after an APB reset alone returned 0 from synchronizers
       that restart from 0, so a count of 37 read 37, 0, 37 and seemed to run
       backwards; the text promised monotonic reads outside a core reset.
       Bits 7:0 and the flags behave the same way since release 1.0.
     - medium
     - The specification excepts the reads whose setup cycle ends at one of
       the first two ``pclk`` edges with ``apb_pready`` high, which may return
       0 in both fields and in the flags. The RTL is unchanged, so the
       release's cells stay.
     - ``late_count`` (APB reset alone in mid-count, an access in the first
       cycle after it, then reads that must find the count kept)
   * - E2
     - A core reset clears every set bit of the Gray register at one edge, so
       a ``pclk`` edge between their arrivals can capture a value the count
       never held (128 read as 127 or 255).
     - low
     - The specification lets a read return any value from a core reset
       until 4 ``pclk`` cycles after it ends.
     - not simulated: a bench without delays cannot show the mixed capture;
       ``late_count`` checks the count after that window
   * - E3
     - Hanging all 16 new core flops on the nearest leaf clock net would give
       it 34 sinks against the tree's 20, with no buffer allowed to mend it.
     - medium
     - The ECO hangs each new flop on the nearest ungated leaf net with room
       for it, at most 20 sinks, and the eight Gray bits on one leaf.
     - ``make clock-check`` on the ECO layout; sign-off ``clocks`` and
       ``frozen`` (clock tree changed only by the 32 new flops)
   * - E4
     - Copying the new read-data logic from the resynthesized netlist would
       leave the release's logic of ``apb_prdata[15:8]`` dead, and removing it
       would remove release cells.
     - low
     - The release's logic stays, and one patch gate per bit ORs the count
       onto its next state at ``DROP_COUNT``, where the release reads 0.
     - sign-off ``frozen`` (no cell removed or moved) and ``equiv`` against
       the resynthesized patched RTL
   * - E5
     - The text did not say whether a line that is late and also uncorrected
       for another reason (a column-basis load in progress, ``ENABLE`` at 0)
       counts.
     - low
     - The specification says lateness is judged only for a line that would
       otherwise be corrected, so such a line neither sets a flag nor counts.
     - ``late_count`` (late lines with ``ENABLE`` at 0, beyond ``HEIGHT`` and
       with the column basis not loaded are not counted)

Release 1.3
-----------

The ``LOADED`` interrupt (``IRQ_ENABLE`` bit 8) was read against the
specification and the plan before its patch was written, hunting faults
between the parts: ``LOADED`` as a synchronized level, each reset alone, the
read-back of bit 8, scan, and the spare flop's clock and reset. Six findings
came out, and one note on scan. The change keeps the level that it was asked
for, so the findings on the level's meaning are met in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - ``LOADED`` stays 1 from an earlier load. Bit 8 set to hear of a
       reload raises ``irq`` at once, before the new basis has loaded, and
       bit 8 set in the few ``pclk`` cycles after a core reset starts, before
       ``LOADED`` has fallen in ``STATUS``, gives a short pulse.
     - medium
     - The specification states that the source is the ``LOADED`` level, not
       a load event, and that software waiting for a reload sets bit 8 only
       once ``STATUS.LOADED`` reads 0.
     - ``loaded_irq`` (bit 8 set with ``LOADED`` already 1, and during and
       after a core reset)
   * - L2
     - With bit 8 at 1 and ``irq`` high, a core reset alone or the start of a
       new column-basis load clears ``LOADED``, and ``irq`` falls with no
       action of software, then rises again when the load completes.
     - medium
     - The interrupt paragraph and the reset table say that this source
       falls with ``LOADED``.
     - ``loaded_irq`` (core reset while ``irq`` is high from ``LOADED``, and
       a reload)
   * - L3
     - The ``pclk`` leaf nearest the interrupt registers already drives 20
       sinks, so a spare flop hung on it would exceed the tree's cluster
       size.
     - medium
     - The ECO hangs the spare flop on the nearest ungated ``pclk`` leaf net
       with room for it, as ECO 1 did (``clknet_leaf_24_pclk``, 13 sinks
       before).
     - ECO stage log; ``make clock-check``; sign-off ``clocks`` and
       ``frozen``
   * - L4
     - A read-back of bit 8 built from a partial address decode would leak
       into bit 8 of ``STATUS`` (``LOADED``), of ``DROP_COUNT``
       (``LATE_COUNT`` bit 0) or of an unmapped address, and one without a
       read-back would let a read-modify-write clear the source.
     - medium
     - The read term uses the release's full decode of ``IRQ_ENABLE`` (the
       address-miss net of its write enable), ANDed with the setup phase
       under reset, and is ORed onto the next state of ``apb_prdata[8]``.
     - ``loaded_irq`` (back-to-back write and read of bit 8, reads of
       ``STATUS``, ``DROP_COUNT`` and an unmapped address with bit 8 at 1);
       sign-off ``equiv`` against the resynthesized patched RTL
   * - L5
     - A release 1.1 driver that writes ``IRQ_ENABLE`` with bits 4:0 alone
       clears bit 8, and the usual clear by writing ones to ``STATUS`` has
       no effect on bit 8, so ``irq`` stays high.
     - medium
     - The specification says that every write of ``IRQ_ENABLE`` loads bit
       8, that a write of ``STATUS`` bit 8 is ignored, and that only a
       write of bit 8 as 0 clears the source.
     - ``loaded_irq`` (``STATUS`` written with 0x1FF while ``LOADED`` and bit
       8 are 1)
   * - L6
     - After an APB reset alone the synchronizers restart from 0, so the
       first reads of ``STATUS`` return ``LOADED`` as 0 while the core holds
       it at 1, and the text left ``LOADED`` out of that window.
     - low
     - The read window after an APB reset names ``LOADED`` too.
     - ``loaded_irq`` (APB reset alone with ``LOADED`` at 1, an access in the
       first cycle after it, bit 8 set again)

The spare flop joins no scan chain, so in a capture test the terms that only it
feeds (the ``LOADED`` term of ``irq``, the read-back of bit 8 and its own hold
and load gates) would not be observed. The block has no capture mode yet, and
the plan records the coverage that a used spare flop costs (Spare cells). The
flop has no reset pin, so its D logic takes the APB reset as the release's own
registers do, and it is cleared at the same edge as ``irq``.

Release 2.0
-----------

The plan of release 2.0 was read twice before its RTL was written. The first
reading of the plan's first outline found five faults (R1 to R5), and a fresh
reading of the written plan against the specification and the proposed RTL
found nine more (F1 to F9), hunting faults between the parts: each reset
alone, scan shift and capture through a gate, the enable path at the slow
corner, the clock crossings, and the locked bench's coverage and mutant bars.
That reading also ran the sign-off's design, bench, coverage and mutant
checks on the proposed RTL (all passed: lines 99.56%, branches 98.25%,
mutants 30 of 30 and 20 of 20) and five mutants of its own in the new enable
logic, and found no fault in the gates' behaviour under reset, in shift or
at the crossings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Gating ``u_coef.s2_coef`` and ``basis_current``, which launch the
       block's worst setup paths into ``u_mac`` (11.4 ps at the slow corner
       in release 1.3), puts the later arrival of a gated branch straight on
       that slack.
     - high
     - Both groups stay on the free clock, although ``s2_coef`` alone would
       save 0.78 mW.
     - run 17 (slack of each group); run 19 and the release run (setup at
       the slow corner)
   * - R2
     - A ``func`` hold margin below 4 to 6 ps leaves paths that a top level's
       flat timing reads as hold misses inside the block.
     - high
     - The routed hold repair keeps 6 ps at the fast corner (see F1).
     - sign-off ``slack``; the release run's hold at the fast corner
   * - R3
     - The floorplan check held utilization at 66% within a tolerance, which
       release 2.0's smaller netlist in the frozen core fails by design.
     - medium
     - For release 2.0 the check reports utilization against the frozen
       core and holds a ceiling of 66.5%.
     - ``make rev2-own-checks``; check cases ``floorplan_ceiling`` and
       ``floorplan_over_ceiling``
   * - R4
     - Gating every enable group adds gates whose own power exceeds the
       saving of small or busy groups (``u_store.buffer_data`` is enabled in
       99.99% of cycles, ``row_present`` has an enable a bit).
     - medium
     - Each group's saving is worked out from its clock-pin power, enable
       activity and the gate's own power, and only the four groups that
       bring 0.5 mW or more are gated.
     - run 17 (enable activity and saving by group)
   * - R5
     - A gate in front of ``u_pix_in``'s line and frame starts, the pair
       counters on ``pix_accept`` or ``u_out``'s output register on
       ``m_pix_tready`` puts its enable check on the port's input budget.
     - medium
     - Registers whose enable is decided at a port in the same cycle stay
       ungated.
     - sign-off ``slack`` (port paths)
   * - F1
     - The plan set the ``func`` hold margin at 5 ps and the shift margin at
       1 ps, while a top level reads hold inside the block 4 to 6 ps worse. A
       scan link between leaf nets left at 1 ps would miss hold at the SoC
       and break a chain in shift.
     - medium
     - The routed hold repair keeps 6 ps in both modes.
     - release layout: hold at the fast corner in ``func`` and ``shift``
   * - F2
     - A stuck-high enable of the column-basis or the store capture gate
       survives every run of the locked bench, since a valid beat always
       reads the SRAM again and the extra captures are never used.
     - low
     - None in the RTL, and the bench is locked. Sign-off's default mutant
       draw does not pick them. From release 2.0.1 an own check holds every
       gate's share of enabled cycles to a bound from the run's port traffic
       (Design plan, Release 2.0.1, Gate activity).
     - ``make rev2-gate-activity`` (workload and both ``stalls`` runs), and
       its planted faults ``make test-gate-activity``, which force a
       column-basis bank's and a store capture's enable high
   * - F3
     - A stuck-high entry-gate enable or a wrong entry index in ``u_out``
       is caught only by the ``stalls`` runs, the only runs that fill the
       FIFO.
     - low
     - The two ``stalls`` runs must stay in the bench. From release 2.0.1
       the gate activity check also bounds each entry gate by the output
       beats of the run, and needs every entry to open in both ``stalls``
       runs.
     - ``stalls`` seeds 1 and 2 (both fail on either mutant);
       ``make rev2-gate-activity`` and its planted fault on
       ``u_out.g_entry[3]``
   * - F4
     - The plan's expected area did not add up: 14,778.6 less the feedback
       gates and hold cells named gives 13,406.6 um2, not 12,974.6.
     - low
     - The table gives each step from release 1.3 to run 20, spares and
       setup buffers included.
     - sign-off ``goals`` (``cell_area_um2``)
   * - F5
     - ``beat_ready`` has no reset, so under ``rst_n`` alone a fetch slot gate
       can open until the third edge of reset, and the enable is X at power-up.
       Nothing stale is observed, because ``skid_count`` is reset.
     - low
     - The plan says so. The RTL keeps release 1.3's registers.
     - ``resets``, ``reset_sweep``; reset X check
   * - F6
     - "Every enable ORs in the reset" in the clocking section contradicts
       the new gates, which don't.
     - low
     - The rule applies to gates in front of registers that have a reset.
     - wording
   * - F7
     - No mode times ``scan_en`` from its port to the test enables: shift
       holds it at 1 and no capture mode is constrained, so a gate reached
       late by the fall of ``scan_en`` stays open on the first capture edge.
       Release 2.0 adds 33 gates to the 22 of release 1.x.
     - low
     - The release run reports the latest arrival of ``scan_en`` at every
       gate's test enable at the slow corner against the 10 ns shift period.
       A capture mode stays open.
     - release run (``scan_en`` arrival)
   * - F8
     - Run 18 read a clock-path slew of 48.2 ps against the 50 ps limit, and
       the gate wrapper names ICGx1 for branches of up to 157 registers.
     - low
     - The flow resizes the gates (ICGx1 to ICGx5 in run 19), which read
       44.2 ps. The gates are not held at ICGx1.
     - clock check; sign-off ``clocks`` and ``electrical``
   * - F9
     - The plan placed each gate one leaf level before its registers, but a
       branch of 152 to 157 registers needs more than one level below the
       gate.
     - low
     - Wording: the gate is clocked one or two levels early, and its enable
       setup still has over 400 ps.
     - sign-off ``slack`` (clock-gating checks)

Release 3.0
-----------

The release 3.0 section of the plan was read against the requirements, the
interface specification, release 3.0's limits and constraints and run 23's
reading, by working concrete cases through it with numbers: the cycle budget
at each corner, the SRAM paths on their typical-only view with its 10%
derate, the port paths at 625 ps, the clock gates' enables, hold at the fast
corner, scan shift, power at 1.6 GHz and utilization with the changed
registers. The reading also compared the RTL of release 3.0 with release
2.0.1's change by change, ran the lockstep and unit lockstep checks on it, and
timed trial 9 of run 24 at all three corners in both modes. The cases that
failed or were open are below, with the three that the job named (T1, T5,
T6).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Padded port paths. Padded only to its need, the worst fetch input
       keeps about 30 ps of setup, but the routed hold repair also pads ends
       that already meet hold narrowly, and put 76.5 ps at the fast corner on
       ``s_fetch_tdata[10]`` where 39.8 ps were needed, taking setup to
       -49.0 ps (trial 9).
     - high
     - The routed hold pass repairs missed ends only, with 10 ps of setup
       kept in hand (stage settings of release 3.0).
     - port windows of run 25 at both corners: fetch inputs +35.4 ps of setup
       or more and +9.9 ps of hold or more; sign-off ``slack`` (run 26)
   * - T2
     - The fraction products' last add in stage 5, a five-term sum, misses by
       7.4 ps with 42 ps of skew inside ``u_interp`` (trial 9).
     - medium
     - One more 3:2 level in stage 4, which had 38.8 ps to spare, leaves three
       rows and a carry for stage 5.
     - unit lockstep; unit reading of run 25 (no failing group)
   * - T3
     - The line decision on the pixel port still decodes ``s_pix_tuser`` in the
       port's cycle: -2.1 ps at 12 endpoints (trial 9).
     - medium
     - The line start's outcomes are worked out for both values of the flag
       from registers and picked by the handshake.
     - lockstep; port windows of run 25 (``s_pix_tuser`` +22.0 ps)
   * - T4
     - The plan's cycle table did not follow from its own rows (455 and
       420 ps for 476 and 447), gave the SRAM's setup a derate that the cell
       derate does not reach, and gave one skew figure for port paths that
       read 36 to 56 ps.
     - low
     - The table is corrected.
     - wording
   * - T5
     - The bench's half period. The design file's ``clk`` of 0.626 ns gives
       2 / 0.626 = 3,194.9 Mpixel/s with no bubble at all, 0.15% over the
       limit, and its flow constraints still named release 2.0.1's 0.714 ns
       file.
     - low
     - The design file names release 3.0's constraints.
     - sign-off ``design`` and ``bench``: 3,194.9 and 2,130.1 Mpixel/s,
       latency 8 cycles
   * - T6
     - Utilization room. The figure in the plan was of an older netlist
       (65.33% against 65.94% for the netlist then laid out), and the
       14,000 um2 cell-area limit was left out.
     - low
     - The plan gives the synthesized netlist of the release's RTL,
       65.00%, and the cell area of the routed layout.
     - floorplan check with the 66.5% ceiling (65.00%, run 25); sign-off
       ``goals`` (12,517.8 um2, run 26)
   * - T7
     - The write-data argument compared the delay cell's slow-corner delay
       (129 ps) with a hold that binds at the fast corner, where the cell gives
       43 to 50 ps.
     - low
     - Reworded: the pin's padding fits its need at the fast corner, and the
       weak inverters behind it cost the setup.
     - wording
   * - T8
     - The enables of the 16 column-basis SRAM gates now come through the
       counter replicas' select, which the plan did not say; their setup
       reads +42.9 ps.
     - low
     - The plan says so, and the counters register the kept index's
       successor.
     - sign-off ``slack`` (clock-gating checks)
   * - T9
     - The lockstep cannot reach a load that writes a copy in use while the
       guard works, so the bracket's reliance on the guard has no check.
     - low
     - The lockstep wrapper asserts that no load writes the copy of a valid
       beat in stages 0 to 2.
     - ``make rev3-lockstep``; ``make test-lockstep-guard`` (fires on the
       ``resets`` test without the guard)
   * - T10
     - Scan: a trial with other tree settings broke chain 14 at the
       restitch after the tree (FLW-0142), and no shift simulation of a
       release 3.0 netlist had been run.
     - medium
     - The release's settings restitch all 16 chains, and the scan shift
       simulation passes through every chain; the break under the other
       settings was not traced and is listed in the README.
     - own check ``scan-sim`` on release 3.0's final netlist: 16 chains
       (run 25)
   * - T11
     - Power had no estimate in the plan; about 85 mW is expected against
       89.0 mW.
     - low
     - The plan derives 82 to 86 mW, an estimate on the SRAMs'
       typical-only view.
     - sign-off ``power`` on the workload: 78.86 mW (run 26)

The figures in the last column are those of run 25's layout. Release 3.0 was
laid out again with ECO 4's change and the ``presetn`` bound, with a setup ECO
stage on the routed database (run 30), and its sign-off there read setup
+2.7 ps, hold +5.76 ps, 78.73 mW and 12,559.7 um2.
