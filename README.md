# Sylvanite-DMU

Sylvanite-DMU is the low-rank demura engine of an XR headset's display
pipeline. It corrects 10-bit RGB pixels two at a time on 64-bit AXI4-Stream,
adding to each subpixel an offset rebuilt from a rank-4 model of the panel at
five calibration gray planes and blended between the two planes that bracket
its code. The model arrives on a 128-bit fetch stream, and software sets it up
over APB3. The block is one flat level, `dmu`, on ASAP7 at 1.4 GHz with 20 SRAMs
of 256 x 128 bits.

<img src="runs/r15_eco3_layout.png" width="320" alt="routed layout of dmu, release 1.3, spares by cluster and the used ones in red">

**Status: release 1.3, signed off.** Release 1.3 adds `IRQ_ENABLE` bit 8,
which enables `STATUS.LOADED` as an interrupt source, wired from eight spare
cells of release 1.2 in metal and vias only (`runs/r15_eco3.rst`). Release 1.2
placed those spares, 1,056 in 88 clusters, into free sites of release 1.1
(`runs/r14_eco2.rst`). `make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit 8c103fc
rebuilt all four releases and reads SIGNOFF PASS for each, with every own
check passing on every layout, in 124 minutes (`runs/r16_release.rst`). The
outline has not moved since RTL freeze (274.428 x 228.960 um die).

| release | commit | change | run |
|---|---|---|---|
| 1.0 | 56bab64 | the block | 9, 10 |
| 1.1 | 7227597 | ECO 1: `LATE_COUNT`, 112 cells added | 11, 12 |
| 1.2 | 5d00f7f | ECO 2: 1,056 spare cells and 88 tie cells, none moved | 14 |
| 1.3 | 8c103fc | ECO 3: `IRQ_ENABLE[8]`, metal only, 8 spares used | 15, 16 |

## Targets and results

Release 1.3, from the release run (run 16) unless another run is named.
Releases 1.1 and 1.2 read the same figures within 1.3 ps of slack and 0.01 mW.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 0.714 ns | setup +11.35 ps at SS, +135.4 ps at TT, +183.1 ps at FF | 16 |
| hold at SS, TT and FF, both modes | 0 ps or more | +10.2 ps (FF), +30.7 ps (SS) | 16 |
| skew within `clk` | 60 ps | 20.5 ps (sign-off), 29.0 ps at SS with SRAM clock pins (own check) | 16 |
| clock-path slew | 50 ps (constraints), 60 ps at register pins | 45.1 ps at SS on any tree pin, 27.3 ps at register pins (TT) | 16 |
| throughput, sink always ready | 2800 Mpixel/s | 2801.1 Mpixel/s | 16, bench |
| throughput, sink high-high-low | 1800 Mpixel/s | 1867.6 Mpixel/s | 16, bench |
| pixel in to pixel out | 11 cycles at most | 8 cycles | 16, bench |
| outline | 1.2:1 at 66%, frozen | 1.202:1, 62,833 um2 die, 66.4% of the scan netlist and SRAMs | 16 |
| static IR drop per rail | 2% | 0.30% at 83.1 mW | 16 |
| SLVT share | 35% of cells at most | 18.4% of 103,395 cells | own check, 16 |
| rule check (clock layers, reserved tracks, padding) | 0 / 0 / 0 | 0 / 0 / 0 | own check, 16 |
| router violations, DRC, LVS | 0 | 0, 0 (sampled windows), pass | 16 |
| coverage, lines and branches | 90% | 99.6%, 98.3% | 16 |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 16 |
| ECO 2: release cells moved or removed | 0 | 0 and 0, 1,144 cells added, 224 nets rerouted | 14, 16 |
| ECO 3: cells added, removed, moved, resized | 0 | 0, 0, 0, 0, base layers unchanged, 20 nets rerouted | 15, 16 |
| timing models against flat timing | 2 ps or 2% | 0 figures out in every mode and corner of all four releases | own check, 16 |

Release 1.0 keeps its figures of runs 9 and 10: the same timing, clocks and
drop, 102,139 cells and 83.0 mW.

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

None of sign-off or of the project's own checks. The known limits of the kit
and the views are in `doc/integration.rst`: a typical-only SRAM timing view,
one extraction rule set for all corners, DRC on sampled windows and no scan
capture mode. The spare flop of release 1.3 is outside the scan chains, so no
scan test reaches its terms. Run 13's remedies for the hold buffers are for a
later release.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs three lanes side by side. The first runs the sign-off
command's lock, design, bench, coverage and mutant checks on releases 1.0,
1.1 and 1.3 (release 1.2 has release 1.1's function) and the project's own
checks on their planted faults. The second runs the flow at full size through
detailed routing, the early sign-off on the placed design, the floorplan and
scan target check, the layout health check and the rule check, then ECO 1,
ECO 2 and ECO 3 on the layout before each, with sign-off's `frozen` table,
the layout health check and the rule check on each. The third proves the last
netlist of each release equal to its RTL. On a clean clone of commit 8c103fc
with an empty `HOME`, CI passed its 26 steps in 25 minutes, with a `make
signoff` running beside it (run 16).

`make signoff` rebuilds all four releases from a clean checkout to GDS and
hand-off views, then runs the four sign-off configurations in turn and the
project's own checks on every layout beside them. `make handoff` and `make
eco1-handoff` to `make eco3-handoff` build the GDS, LEF, Liberty, netlist,
SPEF and SDC alone, with a manifest of their SHA-256 sums. The abstract, the
six timing models and the two mode constraints are committed in `handoff/` for
release 1.0 and in `handoff/eco1/` to `handoff/eco3/` for the later releases,
with the spare map from release 1.2 on, and sign-off checks that they equal
the ones just built.

The project needs the machine's `signoff` command, which is the sign-off, and
the synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`, with the ASAP7 platform of the installed flow scripts.

## Contents

| folder | what |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `tb/` | the self-checking bench, its reference model and simulation models |
| `eco/` | the RTL, model and bench patches of ECO 1 and ECO 3, ECO 1's patch cells' RTL and constraints, and the ECOs' design descriptions |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and final stages, and ECOs 1 to 3 |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the four releases, locked limits and the pending list |
| `doc/` | interface specification, design plan, design review, integration notes |
| `handoff/` | the releases' abstracts, timing models and constraints, as `make views` wrote them |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular program |
