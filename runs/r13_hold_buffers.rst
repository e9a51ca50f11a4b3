Run 13: hold buffers of release 1.0
===================================

The routed layout of release 1.0 holds 15,138 hold buffers: 14.8% of its
102,139 cells, 1,206.8 um2 and 2.722 mW of sign-off's 83.022 mW. Release 1.1
keeps every one of them. This run finds which hold checks call for them and what
would remove them. No layout, flow script or constraint was changed, and every
remedy below is for a later release.

What was measured
-----------------

The database is the release 1.0 layout rebuilt from the committed scripts of
commit 56449ab. Its ``final.def``, ``final.v`` and ``final.odb`` equal, to the
byte, the files that ``handoff/MANIFEST`` lists. Both SPEF files were
extracted from that DEF by ``flow/back/extract.tcl``. They differ only in their
date line. Power is sign-off's per-instance table of release 1.0, whose layout
DEF is the same file.

The hold repair names its buffers ``hold<N>`` and setup repair names its own
``rebuffer<N>``. All 15,138 ``hold<N>`` instances of ``final.v`` are BUF
masters (76% BUFx2, 22% BUFx4). The tree stage's database holds 10,333 of
them, and global routing adds 4,805, which is exactly its logged
61 + 3,175 + 1,566 + 3.

``scripts/hold_diagnosis.tcl`` runs in the layout tool, one session for each
mode with both corners (SPEF read per corner, constraints read once the wires
are in). A chain starts at a hold buffer that no hold buffer drives and
contains every hold buffer behind it. Where the repair split a net, the chain is a
tree. Its sinks are the pins behind it that are not hold buffers. Each sink is
timed at each corner, endpoints to the pin and logic inputs through it. The
chains are then bypassed in the session's own copy (sinks moved to the chain's
input net, buffers removed, the changed wires estimated by the timer) and
every sink is timed again. The script also dumps each QN to SI pair of
``scan_chains.txt`` with its two leaf clock nets, and the full clock paths into
every such SI and every D pin behind a chain. ``scripts/hold_diagnosis.py``
summarises the dump::

    DIAG_MODE=func|shift DIAG_DESIGN=final.odb DIAG_SPEF_SLOW=final_slow.spef \
      DIAG_SPEF_FAST=final_fast.spef DIAG_CHAINS=scan_chains.txt DIAG_DUMP=dump \
      $(LAYOUT) scripts/hold_diagnosis.tcl
    DIAG_MODE=names DIAG_DESIGN=cts.odb (and grt.odb) $(LAYOUT) scripts/hold_diagnosis.tcl
    python3 scripts/hold_diagnosis.py --dump dump --power instances.tsv --lib-dir $KIT/lib/NLDM --out summary.txt

    HOLD DIAGNOSIS func: 15138 hold buffers, 9353 chains, 15124 scan neighbours, 20304 sink figures
    HOLD DIAGNOSIS shift: 15138 hold buffers, 9353 chains, 15124 scan neighbours, 20332 sink figures

The bypassed slack and the simpler estimate (slack with the chain less the
chain's arrival) differ by a median of +0.7 ps. Both put 8,958 of the 9,353
chains in the same class of the table below. The figures here are the bypassed
ones. The script stops with an error and exit 1 on a missing SPEF
(``FLW-0140 missing or empty input``) and on a DEF written from the bypassed
copy (``FLW-0141 no hold buffer``). The summary stops on a dump without the
shift files.

Which checks call for them
--------------------------

A chain is needed where a sink misses hold (slack under 0 with the 8 ps
uncertainty and derates) once the chain is bypassed. It is needed for the
margin only where it meets 0 but not the tree stage's margin (5 ps in
``func``, 1 ps in ``shift``). Otherwise it is not needed. Buffers by the
sink kind of their chain:

.. list-table::
   :header-rows: 1

   * - chain ends on
     - chains
     - buffers
     - um2
     - mW
     - miss at FF (func, shift)
     - miss at SS (func, shift)
     - margin only
     - not needed
   * - SI
     - 5,274
     - 6,800
     - 548.6
     - 1.426
     - 1,123, 1,123
     - 30, 30
     - 1,296
     - 4,356
   * - D
     - 2,048
     - 3,559
     - 277.7
     - 0.873
     - 1,066, 1,066
     - 1,061, 1,061
     - 11
     - 2,482
   * - other (SRAM, logic)
     - 2,031
     - 4,779
     - 380.5
     - 0.423
     - 937, 937
     - 115, 115
     - 243
     - 3,595
   * - all
     - 9,353
     - 15,138
     - 1,206.8
     - 2.722
     - 3,126, 3,126
     - 1,206, 1,206
     - 1,550
     - 10,433

Another 29 buffers sit in chains whose sinks are not timed (a scan head gate
and SI pins that no timed path reaches). By what a buffer drives itself, 5,266
drive SI pins, 2,048 D pins, 5,770 another hold buffer and 2,054 other pins.

* Only 3,126 buffers (249.8 um2, 0.525 mW) are needed for sign-off. By cause:
  1,171 on input-register D pins behind ``s_pix_tdata``, ``s_fetch_tdata``
  and ``rst_n``, where the minimum input delay of 0 from the mean clock arrival
  misses at both corners (worst -45.4 ps at SS). Another 1,123 are on SI links
  (FF only), 823 on SRAM pins (FF) and 9 elsewhere.
* 10,433 buffers (821.5 um2, 1.855 mW) meet even the flow's margins in every
  mode and corner without their chain. Of them, 6,722 came from the tree stage
  and 3,711 from global routing.
* ``func`` and ``shift`` agree to the buffer. The kit's SDFH cells have an SI
  hold arc without a condition beside the two that depend on SE, so the SI
  checks stay in force in ``func`` with ``scan_en`` at 0. Because of the larger
  margin, ``func`` is the mode that calls for SI buffers. Of the 1,296 SI
  buffers that are needed for the margin only, 1,028 fall under ``func``'s
  5 ps alone.
* The tree and global-route repairs ran under the timing setting that the
  placement stage stores in the database, since only the ECO stage ends it
  (see the tools notes). We put it back
  on the routed layout (``DIAG_SETTINGS=tools/hooks/place.tcl``). Hold slack
  at the sinks then fell by a median of 13.4 ps at FF. In ``func``, 9,679
  buffers become needed for the 5 ps margin, against 4,676 without it.
  About half of the unneeded buffers therefore come from that setting's crosstalk
  allowance counted on top of the margin. The other 5,430 come from the
  estimated wires and tree of the earlier stages, which were not separated.

Scan neighbours
---------------

The hold path of each QN to SI pair, skew taken as capture clock less launch clock
after the pessimism removed (ps). The SI hold time of SDFHx1 to x4 at FF has a
median of 5.6 to 5.8 ps and reaches 8.3 ps. At SS the median is 8.6 to 10.6 ps
and the largest value 11.6 ps.

.. list-table::
   :header-rows: 1

   * - pairs
     - count
     - skew FF, median / p90 / max
     - skew SS, median / p90 / max
     - clock to QN FF / SS, median
   * - one leaf, no chain
     - 6,074
     - +0.2 / +0.5 / +2.5
     - +0.2 / +0.5 / +2.3
     - 33.6 / 65.0
   * - one leaf, chain
     - 47
     - +0.2 / +0.6 / +1.0
     - +0.2 / +0.6 / +1.0
     - 46.3 / 94.5
   * - two leaves, no chain
     - 3,788
     - +3.6 / +4.7 / +22.1
     - +6.6 / +8.1 / +36.6
     - 34.4 / 66.7
   * - two leaves, chain
     - 5,215
     - +9.3 / +20.5 / +30.7
     - +17.6 / +35.7 / +47.3
     - 34.0 / 66.4

At FF the clock-to-QN median is 33.8 ps for SDFHx1, 39.2 for x2, 38.0 for x3
and 28.4 for x4. At zero skew an SDFHx1 link then holds about
33.8 - 5.8 - 8 = +20 ps, so an SI link needs delay only where the skew exceeds
that. Stitched in 10.8 um bands before the tree, 9,003 of the 15,124 links
(60%) cross between the 868 leaf nets, which the tree clusters by 20 sinks
within 40 um. Nearly every SI chain is on such a link. The worst SI link
without its chain (-13.6 ps at FF) runs from a flop behind the MAC clock gate
to an ungated leaf::

    164.026 ^ u_mac.s3_low[1283]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    193.006 v u_mac.s3_low[1283]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    244.951 v u_colbasis.g_lane[1].g_bank[1].word[23]$_DFFE_PP_/SI (3 x BUFx4_R before it)
    201.223 ^ u_colbasis.g_lane[1].g_bank[1].word[23]$_DFFE_PP_/CLK
     -8.058     clock reconvergence pessimism
      6.116     library hold time
     37.669     slack (MET)

Remedies
--------

Savings against release 1.0, with each figure's source. The figures do not add
up, because (a) to (c) are also given on the buffers that (d) leaves.

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 10 40

   * - remedy
     - buffers
     - um2
     - mW
     - how the figure was made
   * - (d) hold repaired on the routed wires, without the stored timing setting of placement, same margins
     - 10,433
     - 821.5
     - 1.855
     - measured: chains whose bypassed sinks meet 5 / 1 ps in every mode and corner
   * - (d) and no hold margin beside the 8 ps uncertainty
     - +1,550
     - +133.1
     - +0.341
     - measured: chains needed for the margin only
   * - (d) SI checks false in ``func``, only ``shift`` repaired
     - 1,028
     - 
     -
     - measured: SI buffers under ``func``'s margin alone, inside the rows above
   * - (a) scan order after the tree, leaf by leaf, alone
     - about 6,030 of 6,774
     - about 488
     - about 1.27
     - estimate: today's 0.0077 buffers a same-leaf link and 0.747 a cross-leaf
       link, with 852 cross-leaf links left (leaf nets less chains)
   * - (a) after (d)
     - 2,419 of 2,444
     - 209.7
     - 0.598
     - measured: needed SI chains that meet sign-off once their skew is taken as 0
   * - (b) HB cells in place of every chain, same delay at FF
     - 4,875 cells
     - 433.1
     - 0.922
     - fewest HB1xp67 to HB4xp67 (RVT) whose delays add up to the chain's at FF.
       Power is the chain's, scaled by area, an estimate
   * - (b) after (d)
     - 2,405 cells
     - 188.0
     - 0.409
     - as above, on the 4,676 buffers still needed
   * - (c) one DLLx1 lockup latch in place of a chain at SI
     - 406 cells
     - 8.8
     - -0.04 (a cost)
     - measured on the 196 chains larger than a DLLx1 (0.219 um2). Each latch is
       taken at half an SDFHx1's sign-off power (1.04 uW), an estimate. It adds 196 clock sinks
   * - (d) minimum input delay of the sender's clock-to-output
     - up to 1,171
     - 
     -
     - measured: buffers needed at the input registers, which the interface sets

At FF with 10 ps slew and 1 fF the kit's RVT cells give HB1xp67 16.2,
HB2xp67 24.3, HB3xp67 33.2 and HB4xp67 43.2 ps, against 14.0 ps for BUFx2.
HB4xp67 thus stands for three BUFx2 at 1.4 times the area of one. The flow's
``set_dont_use`` bars the HB cells (``*xp*``) and the latches (``DLL*``).
Negative-edge retiming is not open, because every chain flop is a functional
flop whose edge the RTL sets.
The D pins behind a chain with a register launch see a median skew of +17.6 ps
at FF between launch and capture leaves. Only 4 of these 1,861 pins need their
chain on the routed wires (1 for sign-off, 3 for the margin), so for D pins the tree's skew mattered only under the
earlier stages' estimates.

Diagnosis
---------

Most hold buffers are not needed by the routed layout. The tree and
global-route repairs padded hold on estimated wires under the placement's
stored timing setting of placement and on top of a 5 ps margin in ``func``, where the SI checks also
stand. Of the 3,126 that sign-off needs, 1,171 answer the zero minimum input
delay of the ports, 1,123 answer the skew of scan links between leaves, and 823
answer SRAM pins. A later release should repair hold on the routed wires with
that setting ended and no margin beside the uncertainty (saving about 12,000
buffers), stitch the scan chains leaf by leaf after the tree, and allow HB
cells for what remains.

Not measured
------------

* No repair was run. The savings of (d) assume that a hold repair on the routed
  layout adds nothing where the bypass meets the margin, and the repair's own
  sizing choices are not modelled.
* Setup with HB cells at SS, the scan wire of a leaf-by-leaf order and the
  routing of either remedy were not checked.
* The power of HB cells and latches is estimated and does not come from
  sign-off. The typical corner was not timed, and the wires of bypassed nets
  are the timer's estimates.
* The 5,430 buffers that remain unneeded even under that setting were not split
  between estimated wires and the estimated tree.
