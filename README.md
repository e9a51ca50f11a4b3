# Sylvanite-DMU

Sylvanite-DMU is the low-rank demura engine of an XR headset's display
pipeline. It corrects 10-bit RGB pixels two at a time on 64-bit AXI4-Stream,
adding to each subpixel an offset rebuilt from a rank-4 model of the panel at
five calibration gray planes and blended between the two planes that bracket
its code. The model arrives on a 128-bit fetch stream, and software sets it up
over APB3. The block is one flat level, `dmu`, on ASAP7 at 1.4 GHz with 20 SRAMs
of 256 x 128 bits, and from release 3.0 also at 1.6 GHz in the same outline and
pins.

<img src="runs/r20_gates.png" width="320" alt="routed layout of dmu, release 2.0, gated registers by group and their clock gates">

**Status: releases 1.4, 2.0.2 and 3.0 (commit 0559f74, tags v1.4, v2.0.2 and
v3.0) are signed off: a clean `make signoff SIGNOFF_ARGS=--release` of all
eight releases at that commit exited 0, with SIGNOFF PASS for each and every
own check passing (run 31). They mend a fault that every earlier release
carries, a configuration taken across the APB side's reset. Release 1.4
replaces 1.3, release 2.0.2 replaces 2.0.1, and release 3.0 is the 1.6 GHz
grade.**

Release 2.0 was a new base layout of
release 1.3's function in the same outline and pins, a drop-in for the SoC,
with clock gates in front of 4,035 enable registers, hold repaired on the
routed wires with delay cells, scan chains ordered by leaf after the clock
tree, and spares from its first layout (`runs/r19_rev2_flow.rst`). It reads
72.75 mW and 13,051.2 um2 of standard cells, against release 1.3's 83.07 mW and
14,778.6 um2 (`runs/r20_release.rst`). Release 3.0 runs the same function at
0.625 ns with every port the same in every cycle, at 78.7 mW and 12,560 um2 on
run 30's layout (`runs/r30_presetn_bound.rst`). Releases 1.0 to 2.0.1 still rebuild and sign off
from the same checkout, and ECO 4 leaves them as they were. The outline has not moved since RTL freeze
(274.428 x 228.960 um die).

| release | commit | change | sources | run |
|---|---|---|---|---|
| 1.0 | 56bab64 | the block | `rtl/` | 9, 10 |
| 1.1 | 7227597 | ECO 1: `LATE_COUNT`, 112 cells added | `rtl/` and `eco/eco1_*.patch` | 11, 12 |
| 1.2 | 5d00f7f | ECO 2: 1,056 spare cells and 88 tie cells, none moved | as 1.1 | 14 |
| 1.3 | 8c103fc | ECO 3: `IRQ_ENABLE[8]`, metal only, 8 spares used | as 1.1 and `eco/eco3_*.patch` | 15, 16 |
| 2.0 | 9ca1608 | new base layout: clock gates, routed hold repair, spares | `rev2/rtl/` | 17 to 20 |
| 2.0.1 | 02cb282 | release 2.0's layout, timing models on a new driver grid, gate activity check | `rev2/rtl/` | 21, 22 |
| 1.4 | 0559f74 (layout 24c4790, constraints fe9f1ee) | ECO 4: no configuration taken while `presetn` is low, metal only, 5 spares used | as 1.3 and `eco/eco4_*` | 28, 30, 31 |
| 2.0.2 | 0559f74 (layout 24c4790, constraints fe9f1ee) | ECO 4 on release 2.0.1's layout, metal only, 5 spares used | `rev2/rtl/` and `eco/eco4_*` | 28, 30, 31 |
| 3.0 | 0559f74 (layout 65c22c0) | the 1.6 GHz grade of release 2.0.2: 0.625 ns, the same ports cycle for cycle, outline and pins, laid out again with ECO 4's change | `rev3/rtl/`, `rev3/constraints/` | 23 to 31 |

## Targets and results

Release 2.0 and 2.0.1 share one layout. Its figures are from run 20 and were
read again, equal, by the release run of 2.0.1 (run 22); release 1.3's are from
run 16.
Releases 1.1 and 1.2 read release 1.3's figures within 1.3 ps of slack and
0.01 mW.

| target | specification | release 2.0.1 (layout of 2.0) | release 1.3 | run |
|---|---|---|---|---|
| power, workload at the typical corner | 78.0 mW at most | 72.75 mW (leakage 2.80) | 83.07 mW | 20, 16 |
| standard cells, spares and tie cells included | 14,000 um2 at most | 13,051.2 um2 | 14,778.6 um2 | 20, 16 |
| core clock at SS, 0.63 V, 100 C with OCV | 0.714 ns | setup +41.1 ps at SS, +138.1 ps at TT, +188.9 ps at FF | +11.35, +135.4, +183.1 ps | 20, 16 |
| hold at SS, TT and FF, both modes | 0 ps or more (6 ps kept in the block) | +10.4 ps (FF), +30.3 ps (SS) | +10.2 ps, +30.7 ps | 20, 16 |
| skew within `clk` | 60 ps | 28.6 ps (sign-off), 30.7 ps at SS with SRAM clock pins (own check) | 20.5 ps, 29.0 ps | 20, 16 |
| clock-path slew | 50 ps (constraints), 60 ps at register pins | 45.3 ps at SS on any tree pin, 21.4 ps at register pins (TT) | 45.1 ps, 27.3 ps | 20, 16 |
| hold cells | none set | 2,225 (142.6 um2, 0.17 mW) | 15,138 (1,206.8 um2, 2.72 mW) | 20, 16 |
| throughput, sink always ready | 2800 Mpixel/s | 2801.1 Mpixel/s | 2801.1 Mpixel/s | 20, bench |
| throughput, sink high-high-low | 1800 Mpixel/s | 1867.6 Mpixel/s | 1867.6 Mpixel/s | 20, bench |
| pixel in to pixel out | 11 cycles at most | 8 cycles | 8 cycles | 20, bench |
| outline | 1.2:1 at 66%, frozen | release 1.3's; 65.5% of the scan netlist and SRAMs (66.5% at most) | 1.202:1, 66.4% | 20, 16 |
| pins | release 1.3's | the same (sign-off `frozen`) | | 20 |
| static IR drop per rail | 2% | 0.31% at 72.7 mW | 0.30% at 83.1 mW | 20, 16 |
| SLVT share | 35% of cells at most | 21.2% of 82,439 cells | 18.4% of 103,395 cells | own check |
| rule check (clock layers, reserved tracks, padding) | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | own check |
| router violations, DRC, LVS | 0 | 0, 0 (sampled windows), pass | 0, 0, pass | 20, 16 |
| coverage, lines and branches | 90% | 99.6%, 98.3% | 99.6%, 98.3% | 20, 16 |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 20, 16 |
| timing models against flat timing | 2 ps or 2% | release 2.0.1: 0 figures out in every pass, mode and corner, worst +1.3 ps; no check slew on a table point, nearest grid slews 0.46 ps above and 0.55 ps below (release 2.0: one table point shared at the fast corner) | 0 figures out | own check, 21 |
| enables of the 33 new clock gates | bound per gate from the run's port traffic | within bounds in the workload and both `stalls` runs; 4 planted stuck-high enables caught | | own check, 21 |

Release 1.0 keeps its figures of runs 9 and 10: the same timing, clocks and
drop as release 1.3, 102,139 cells and 83.0 mW.

## Figures of releases 1.4 and 2.0.2

Releases 1.4 and 2.0.2 are held to the limits of releases 1.3 and 2.0.1.
Their figures are from the release run (run 31, SIGNOFF PASS with the
release bars, 31 checks each), equal to run 30's on the working build;
releases 1.3's and 2.0.1's are from runs 16 and 22:

| figure | release 1.4 | release 1.3 | release 2.0.2 | release 2.0.1 |
|---|---|---|---|---|
| setup, `func` at SS, TT, FF | +11.19, +135.8, +183.1 ps | +11.35, +135.4, +183.1 ps | +41.04, +137.1, +188.8 ps | +41.1, +138.1, +188.9 ps |
| hold at FF and SS, both modes | +10.17, +30.74 ps | +10.2, +30.7 ps | +10.39, +30.31 ps | +10.4, +30.3 ps |
| power, workload at the typical corner | 83.08 mW | 83.07 mW | 72.75 mW | 72.75 mW |
| standard cells | 14,779 um2 | 14,778.6 um2 | 13,051 um2 | 13,051.2 um2 |
| skew within `clk` (sign-off) | 20.5 ps | 20.5 ps | 28.6 ps | 28.6 ps |
| static IR drop | 0.30% | 0.30% | 0.31% | 0.31% |
| cells added, removed, moved or resized | 0 | | 0 | |
| nets rerouted (sign-off `frozen`, 14 at most) | 12 | | 11 | |
| spares used | 13 of 1,144 | 8 | 5 of 1,014 | 0 |
| SLVT share (own check) | 18.4% | 18.4% | 21.2% | 21.2% |
| coverage (lines, branches), mutants (all, control) | 99.6%, 98.3%; 100%, 100% | 99.6%, 98.3%; 100%, 100% | 99.6%, 98.3%; 100%, 100% | 99.6%, 98.3%; 100%, 100% |

## Targets of release 3.0

Release 3.0's figures are from the release run's sign-off of run 30's layout
(run 31, SIGNOFF PASS with the release bars), equal to run 30's; release
2.0.1's are from run 22.

| target | specification of release 3.0 | release 3.0 | release 2.0.1 | run |
|---|---|---|---|---|
| core clock at SS with OCV | 0.625 ns | setup +2.7 ps at SS, +86.2 ps at TT, +128.7 ps at FF | 0.714 ns, +41.1 ps | 30 |
| hold at SS, TT and FF, both modes | 0 ps or more (6 ps kept in the block) | +5.76 ps (FF), +13.5 ps (SS) | +10.4 ps, +30.3 ps | 30 |
| power, workload at the typical corner | 89.0 mW at most | 78.73 mW over the bench's 0.626 ns cycles (leakage 2.76) | 72.75 mW at 0.714 ns | 30 |
| standard cells, spares and tie cells included | 14,000 um2 at most | 12,559.7 um2 | 13,051.2 um2 | 30 |
| throughput, sink always ready | 3190 Mpixel/s | 3194.9 Mpixel/s at the bench's 0.626 ns | 2801.1 Mpixel/s | 30, bench |
| throughput, sink high-high-low | 1800 Mpixel/s | 2130.1 Mpixel/s | 1867.6 Mpixel/s | 30, bench |
| pixel in to pixel out | 11 cycles at most | 8 cycles, every port the same as release 2.0.2 in every cycle of every bench run (lockstep on the RTL) | 8 cycles | 30, own check (CI) |
| skew within `clk` | 60 ps | 29.2 ps (sign-off), 29.7 ps at SS (own check) | 28.6 ps, 30.7 ps | 30 |
| clock-path slew | 50 ps (constraints), 60 ps at register pins | 44.6 ps at SS on any tree pin (own check) | 45.3 ps | 30 |
| hold cells | none set | 553 | 2,225 | 30 |
| outline and pins | release 2.0.1's, frozen | the same (sign-off `frozen`); 65.05% of the scan netlist and SRAMs (66.5% at most) | 65.54% | 30, own check |
| static IR drop per rail | 2% | 0.44% at 78.7 mW | 0.31% | 30 |
| SLVT share | 35% of cells at most | 15.2% of 78,715 cells | 21.2% | own check |
| router violations, DRC, LVS | 0 | 0, 0 (sampled windows), pass | 0, 0, pass | 30 |
| coverage, lines and branches | 90% | 99.4%, 98.6% | 99.6%, 98.3% | 30 |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 30 |

## What changed in releases 1.4, 2.0.2 and 3.0 (ECO 4)

- The core could take a configuration across the APB side's reset: a
  power-up state of the APB side when the core left reset first, a set taken
  in the cycles between the core's reset and the APB side's, or the reset
  values that `presetn` had already put in the transfer register. The core now
  copies `presetn` through a two-flop synchronizer of its own and takes no set
  while the copy reads 0 (Interface specification, Resets). Every release
  before carries the fault, and stays as it was.
- Releases 1.4 and 2.0.2 are ECO 4 on the routed layouts of releases 1.3 and
  2.0.1: two spare flops, an AND2, a NOR2 and an OR4 of one cluster wired in
  metal and vias only, with no cell added, removed, moved or resized
  (`flow/back/eco4.tcl`, `eco/eco4_rtl.patch`). Release 3.0
  takes the change in `rev3/rtl/` and is laid out again with its own settings.
- The constraints of the three bound the path from `presetn` into the
  core's synchronizer (`set_max_delay -ignore_clock_latency`, the 2,500 ps
  input delay plus one core period), in `eco/eco4_constraints/` and
  `rev3/constraints/`. A Liberty arc cannot carry that bound, so each
  release lists the path in `dmu_models.sdc` beside its constraints, and
  the timing models time `presetn` on `pclk` alone while the hand-off
  constraints keep the bound (`flow/back/views.tcl`).
- Three directed tests in `eco/eco4_bench.patch`, on top of the frozen bench
  and its patches: both resets from random power-up states of the APB side,
  both resets in every `clk` cycle of a commit's handshake in both release
  orders, and `presetn` alone with a set waiting behind a set that waits for
  its frame start, the frame start swept around the APB reset. Each fails on
  the RTL of releases 1.3, 2.0.1 and 3.0 as they were and passes on the three
  mended releases.
- The scan restitch after the clock tree follows a link through up to 64
  repeaters: release 3.0's new placement put one SI pin 15 repeaters deep in a
  repair tree, and the walk stopped at 8 with FLW-0142. The same message
  ended a trial of an earlier release 3.0 RTL with a 42 ps tree, which was not
  run again, so its cause is most likely the same limit but not shown.
- Release 3.0's flow has a setup ECO stage between the spares and the routed
  ECO (`flow/back/rev3_setup_eco.tcl`): on the paths that miss or come within
  5 ps at SS, it bypasses each pair of inverters in series whose input net
  feeds the pair alone, and routes the changed nets with every cell locked.
  On run 30's layout it bypassed one pair on the `s_pix_tvalid` paths
  (routed setup -2.74 to -0.6 ps before the ECO's sizing). Release 3.0's tree,
  route, ECO and final stamps now hash `rev3/constraints/` rather than the
  base constraints (`flow/rev3.mk`).
- The run record is `runs/r30_presetn_bound.rst`.

## What changed in release 3.0

- `clk` runs at 0.625 ns with the port delays where the SoC puts them, so the
  pixel and fetch ports keep 89 ps less inside the block. The constraints are
  in `rev3/constraints/`, and the bench runs at 0.626 ns, whose half period is
  a whole number of picoseconds (`doc/plan.rst`, Release 3.0).
- The RTL in `rev3/rtl/` is re-pipelined inside, with every port the same in
  every cycle: the pixel input picks precomputed outcomes of the handshake,
  the counter replicas and the pair index take the last beat from registers,
  the bracket compares a stage early, the MAC and the fraction products keep
  carry-save rows across their stages, and the blend adds four rows. It has
  646 registers fewer than release 2.0.1 (run 24).
- The layout keeps release 2.0.1's floorplan, SRAM places, grid, rules,
  spares and scan order by leaf, with three settings of its own: port delays
  kept as given at placement, SLVT buffers above the clock tree's leaves, and
  a routed hold pass that repairs missed ends only (run 25).
- New checks: the lockstep of every bench test against release 2.0.2's RTL,
  the unit lockstep of the MAC and interpolator with random and extreme
  operands, and a copy guard on the configuration loads, each seen to fail on
  a planted fault.

## What changed in release 2.0.1

- The layout is release 2.0's: the routed database, DEF, GDS, netlist and
  SPEF keep their manifest entries. The six timing models in `handoff/rev2/`
  are filled on a grid of port drivers without the block's own driver, whose
  rising slew at the pins lies within 0.001 ps of the model check's driver, so
  the check's last pass reads every table between its points. The grid is a
  setting of release 2.0's build in `flow/rev2.mk`, and releases 1.0 to 1.3
  keep theirs. The model figures change by at most 1.3 ps (run 21,
  `doc/integration.rst`, Changes in release 2.0.1).
- A new own check, `make rev2-gate-activity`, reads the enable of each of
  the 33 new clock gates in the workload and both `stalls` runs and holds it
  to a bound from the port traffic of the same run (`doc/plan.rst`, Release
  2.0.1). It fails on a stuck-high enable in a column-basis bank, a store
  capture, a fetch slot and a FIFO entry (`make test-gate-activity`), and runs
  in CI and in `make signoff`.
- `make signoff` also compares every release's committed manifest with the
  files that it built (`make manifest-check`). Release 1.0's manifest held
  SPEF sums of an extraction with its date line, and now holds those of a
  clean build.

## What changed in release 2.0

- The RTL is whole files in `rev2/rtl/`: release 1.3's, with a clock gate
  (`dmu_clock_gate`, test enable on `scan_en`) in front of the column-basis
  read capture (16 banks), the store's read capture (4 SRAMs), the fetch slots
  (3) and the output FIFO entries (10). Each enable is a register of the cycle
  before. The coefficient registers on the worst setup paths, the registers
  whose enable is decided at a port, `pclk` and the clock crossings stay on
  the free clock. The plan, with release 1.3's power by class and the saving
  of each group, is in `doc/plan.rst` (Release 2.0), and 14 findings of its
  review are in `doc/design_review.rst` (Release 2.0).
- The flow (`flow/rev2.mk`, settings `flow/back/rev2_settings.tcl`, build in
  `build/dmu_rev2`, configuration `signoff/dmu_rev2.toml`) takes release 1.3's
  floorplan, macros, pins (`rev2/pins.tcl`), grid and rules. Its tree is built
  to 36 ps of clock slew, its tree and route stages time without the
  placement setting's crosstalk terms and pad no hold, the chains are ordered
  again by leaf clock net after the tree, release 1.2's spare plan runs as a
  stage, and hold is repaired once, on the extracted routed wires, to 6 ps in
  both modes with delay cells, behind a slew repair.
- The hold cells fell from 15,138 to 2,225, the setup slack at the slow
  corner rose from +11.35 to +41.1 ps (run 20), and the floorplan check holds
  utilization under 66.5% of the frozen core.

## What changed in release 1.3

- `IRQ_ENABLE` bit 8 (RW, reset 0 by `presetn`) enables `LOADED` as a level
  source of `irq`. The specification, the reference model and the bench
  change as patches in `eco/` on top of release 1.1's, and a new bench run,
  `loaded_irq`, covers the six findings that a review of the change raised
  (`doc/design_review.rst`, Release 1.3).
- ECO 3 (`flow/back/eco3.tcl`, build in `build/dmu_eco3`, configuration
  `signoff/dmu_eco3.toml`) wires spares of clusters `spare_c061` and
  `spare_c025` on a copy of the release 1.2 database, with every cell locked.
  Sign-off's `frozen` table holds ports, pins, pin order, outline, placement,
  base layers and the clock tree but the one spare flop, which joined
  `clknet_leaf_24_pclk`. No cell was added, removed, moved or resized, and 20
  nets were rerouted. Timing equals release 1.2's in every mode and corner.

## What changed in release 1.2

- ECO 2 is a flow stage of its own (`flow/back/eco2.tcl`, build in
  `build/dmu_eco2`, configuration `signoff/dmu_eco2.toml`) on a copy of the
  release 1.1 database. The spare plan, the cluster mix and the reasons for
  tied clock pins are in the design plan, and the spare map is
  `handoff/eco2/spare_map.csv`.
- 1,144 cells added (145.0 um2), none moved, removed or resized, 224 nets
  rerouted; setup and hold within 1.3 ps of release 1.1 in every mode and
  corner; 83.072 mW against 83.066 mW; rule check 0 / 0 / 0 (run 14).
- Run 13 diagnoses the 15,138 hold buffers that release 1.0 carries. No layout
  was changed for it.

## What changed from release 1.0 in release 1.1

- `DROP_COUNT` bits 15:8 read `LATE_COUNT`, counted in the core once per late
  line and crossed to `pclk` in Gray code, as the drop count is. The
  specification, the reference model and the bench are changed as patches in
  `eco/`, which `make` applies to a copy, so release 1.0's RTL and bench stay
  as they were.
- The change is an ECO on the release 1.0 routed database, a flow stage of its
  own (`flow/back/eco1.tcl`) with its build in `build/dmu_eco1` and its
  sign-off configuration `signoff/dmu_eco1.toml`, whose `[frozen]` table holds
  ports, pins, pin order, outline, placement and clock tree to release 1.0.
- Scan chain 0 is 16 flops longer and chain 15 is 8 longer.
- The timing models of both releases are filled from flat timing at a grid of
  port slews and loads, and the model check now passes, where release 1.0 left
  four `scan_in` figures of `shift` at the slow corner out of tolerance.
- The specification was corrected in two places that release 1.0 already
  behaved by: reads just after an APB reset may return 0, and a late line
  after a line shorter than 16 beats may set both late flags.

## Open items

Releases 1.4, 2.0.2 and 3.0:

- The core cannot tell a power-up state of the APB side from a commit, so the
  mend needs `presetn` asserted before `rst_n` is released, as the bring-up
  of the integration notes now says. Resets that do not overlap at power-up
  can still give the core a set that software did not commit.
- ECO 4's two flops are spares whose scan pins stay tied, so they are not in
  a chain, as ECO 3's flop is not.
- Release 1.4's own equivalence proof (`make eco4-equivalence`) ends
  undecided (INCONCLUSIVE) in five runs, one with a 2,400 s budget, where
  release 2.0.2's is EQUIVALENT and release 1.3's is proved in 90 s. CI leaves
  it out. Sign-off's `equiv` and `rtl` checks passed release 1.4 in run 31,
  the `rtl` check noting that 2,686 of 48,489 compare points rest on 20,000
  random cycles rather than a proof (`tools/README.rst`).
- The timing models carry no arc from `presetn` on `clk`: the bound into the
  core's synchronizer ignores clock latency, which a Liberty arc cannot
  carry, so it stands in the hand-off constraints only (integration notes).
- Release 3.0's layout of run 30 reads setup +2.7 ps at SS and hold +5.76 ps
  at FF at sign-off, the hold 0.24 ps under the 6 ps that the block keeps for
  the top level (limit 0 met). Its worst setup path is `s_pix_tvalid` into
  `u_pix_in.pos_next_line[0]`. The change of constraints gave a new
  placement, whose routed port paths missed by 2.7 ps until the setup ECO
  stage bypassed an inverter pair on them (`flow/back/rev3_setup_eco.tcl`).
- The routed ECO stage sets the input ports aside for its first setup pass,
  and taking that false path back also takes the constraints' other setup
  exceptions from input ports, here the `presetn` bound. Its second pass then
  times `presetn` against the 625 ps bound between the clocks and sets that
  end apart (-2,041.8 ps); reading the constraints again after the pass left
  release 3.0's result at the ports unchanged, so `flow/back/eco.tcl` is as
  it was, and every release's final timing is sign-off's with the full
  constraints (run 30).
- The model grid check fails on release 1.4, whose fold grid, like that of
  releases 1.0 to 1.3, holds the block's own port driver, within 0.01 ps of
  the check driver's slews; `make signoff` runs it for the 2.x and 3.0
  releases only, and release 1.4's model check passes (run 31).
- The placed timing, read with the placement's crosstalk terms, stayed
  30 to 110 ps worse than the routed layout, so release 3.0's RTL was judged
  on the placement timed as the tree stage times it (-38.1 ps) and on routed
  trials (run 24).
- The power figure rests on the SRAMs' typical-only view, as for every
  release.

Left open or found by the review of release 2.0 (`doc/design_review.rst`,
Release 2.0):

- A stuck-high enable of the column-basis or store capture gates survives
  every run of the locked bench, since a valid beat always reads the SRAM
  again (F2). Sign-off's mutant draw does not pick these mutants. From
  release 2.0.1 the gate activity check finds them, on the RTL only.
- The `u_out` entry gates are reached only by the two `stalls` runs of the
  bench (F3), and the gate activity check needs each entry to open there.
- No mode times `scan_en` into the clock gates' test enables. Its latest
  arrival at the slow corner is 2,068 ps in release 2.0 (1,669 ps in release
  1.3), against the 10 ns shift period (F7, `make scan-enable-arrival`). No
  capture mode or test patterns exist, and release 2.0's chain order is new.
- A proof of release 2.0's netlist against release 1.3's RTL (`make
  rev2-equivalence-r13`) passes with the 2,400 s budget that the target sets,
  and ended undecided twice at the 600 s budget of the other proofs. On
  release 1.1's RTL, which lacks `IRQ_ENABLE` bit 8, it does not pass, but
  ends undecided rather than with a counterexample.
- Some gate activity bounds leave less than a point of margin: bank 0 of
  the column basis in the `stalls` runs (67.6% against 66.7%) and a fetch
  slot in the workload (94.9% against 94.4%), since those enables open in
  nearly every ready cycle. A stuck fetch slot is still caught by the sum over
  the three slots (run 21).
- Release 2.0.1's models no longer hold the block's own port driver as a grid
  point, so the figures with BUFx4 on the ports are interpolated and agree
  with flat timing to 1.3 ps rather than 0.05 ps (run 21).
- The known limits of the kit and the views are in `doc/integration.rst`: a
  typical-only SRAM timing view, one extraction rule set for all corners, DRC
  on sampled windows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs four lanes side by side. The first runs the sign-off command's
lock, design, bench, coverage and mutant checks on releases 1.0, 1.1, 1.3 and
2.0 (release 1.2 has release 1.1's function), the project's own checks on
their planted faults, and the gate activity check of release 2.0 with its
planted faults. The second runs release 1.0's flow at full size through
detailed routing, the early sign-off on the placed design, the floorplan and
scan target check, the layout health check, then ECO 1 to ECO 4 on
the layout before each with the layout health check on each. The third
proves the last netlist of each of those releases equal to its RTL, and runs
sign-off's `frozen` table and the rule check on each. The fourth runs release
2.0's flow at full size through detailed routing, its early sign-off, the
floorplan and scan check with the utilization ceiling, the layout health
check, the rule check, the equivalence proof and sign-off's `frozen` table
against release 1.3's layout, then ECO 4 on release 2.0.1's layout with the
same checks as the other ECOs. Two more lanes serve release 3.0: one runs its
function checks, the lockstep, unit lockstep and copy guard with their planted
faults, and the gate activity check; the other runs its flow at full size
through detailed routing, its early sign-off, the floorplan and scan check,
the layout health check, the rule check, the equivalence proof and sign-off's
`frozen` table against release 2.0.1's layout. The release 2.0 and 3.0 flows
run at four threads each beside release 1.0's at eight. On a clean clone of
commit 8302436 with an empty `HOME`, CI passed its 58 steps in 57 minutes with
the machine to itself (run 30); release 3.0's flow there, at four threads,
gave the working build's final DEF to the byte. On
commit 02cb282, before release 3.0's lanes, it passed 36 steps in 25.3 minutes
(run 22), and the `make signoff` beside it took 142 minutes and exited 0.
A clean `make signoff SIGNOFF_ARGS=--release` of all eight releases, with
the machine to itself, exited 0 in 351 minutes at commit 0559f74, 327 of them
after release 1.0's layout and views (run 31).

`make signoff` rebuilds all eight releases from a clean checkout to GDS and
hand-off views, releases 2.0, 2.0.2 and 3.0 beside the ECO chain, then runs
the eight sign-off configurations in turn and the project's own checks on
every layout beside them, and compares each release's committed manifest with
the files just built. `make handoff`, `make eco1-handoff` to `make
eco4-handoff`, `make rev2-handoff`, `make rev2-eco4-handoff` and `make
rev3-handoff` build the GDS, LEF, Liberty, netlist, SPEF and SDC alone, with a
manifest of their SHA-256 sums. The abstract, the six timing models and the
two mode constraints are committed in `handoff/` for release 1.0, in
`handoff/eco1/` to `handoff/eco4/` for releases 1.1 to 1.4, in `handoff/rev2/`
for release 2.0.1, `handoff/rev2_eco4/` for release 2.0.2 and `handoff/rev3/`
for release 3.0, with the spare map from release 1.2 on, and sign-off checks
that they equal the ones just built. For releases 2.0.1, 2.0.2 and 3.0 that
check also covers the rule-check and clock-check reports and the manifest.

The project needs the machine's `signoff` command, which is the sign-off, and
the synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`, with the ASAP7 platform of the installed flow scripts.

## Contents

| folder | what |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `rev2/` | the RTL of release 2.0, one module per file, its design description and release 1.3's pins |
| `rev3/` | the RTL of release 3.0, one module per file, its constraints at 0.625 ns and its design description |
| `tb/` | the self-checking bench, its reference model and simulation models |
| `eco/` | the RTL, model and bench patches of ECO 1, ECO 3 and ECO 4, ECO 1's patch cells' RTL and constraints, ECO 4's constraints, and the ECOs' design descriptions |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and final stages, ECOs 1 to 4, the settings and spare stage of releases 2.0 and 3.0, and the power breakdown |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the eight releases, locked limits and the pending list |
| `doc/` | interface specification, design plan, design review, integration notes |
| `handoff/` | the releases' abstracts, timing models and constraints, as `make views` wrote them |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular program |
