# Sylvanite-DMU

Sylvanite-DMU is the low-rank demura engine of an XR headset's display
pipeline. It corrects 10-bit RGB pixels two at a time on 64-bit AXI4-Stream,
adding to each subpixel an offset rebuilt from a rank-4 model of the panel at
five calibration gray planes and blended between the two planes that bracket
its code. The model arrives on a 128-bit fetch stream, and software sets it up
over APB3. The block is one flat level, `dmu`, on ASAP7 at 1.4 GHz with 20 SRAMs
of 256 x 128 bits.

<img src="runs/r11_layout.png" width="320" alt="routed layout of dmu, release 1.1">

**Status: release 1.2, signed off.** Release 1.2 is release 1.1 with ECO 2,
which places 1,056 spare cells in 88 clusters, with a tie cell each, into free
sites of the routed release 1.1 layout, so that a later fix can be made in
metal alone. No release cell moved and the function is unchanged
(`runs/r14_eco2.rst`). `signoff run signoff/dmu_eco2.toml` reads SIGNOFF
PASS on that layout (run 14). Release 1.1 is release 1.0 with ECO 1, which
adds `LATE_COUNT` (bits 15:8 of `DROP_COUNT`), and both still build and pass
as in run 12. The outline has not moved since RTL freeze (274.428 x 228.960
um die).

## Targets and results

Release 1.1, from the release run (run 12) unless another run is named.
Release 1.2 (run 14) reads the same figures within 1.3 ps of slack and 0.01 mW,
with the 1,144 spare and tie cells added.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 0.714 ns | setup +11.3 ps at SS, +135.4 ps at TT, +183.1 ps at FF | 12 |
| hold at SS, TT and FF, both modes | 0 ps or more | +10.2 ps (FF), +30.7 ps (SS) | 12 |
| skew within `clk` | 60 ps | 20.5 ps (sign-off), 29.0 ps at SS with SRAM clock pins (own check) | 12 |
| clock-path slew | 50 ps (constraints), 60 ps at register pins | 45.1 ps at SS on any tree pin, 27.3 ps at register pins (TT) | 12 |
| throughput, sink always ready | 2800 Mpixel/s | 2801.1 Mpixel/s | 12, bench |
| throughput, sink high-high-low | 1800 Mpixel/s | 1867.6 Mpixel/s | 12, bench |
| pixel in to pixel out | 11 cycles at most | 8 cycles | 12, bench |
| outline | 1.2:1 at 66%, frozen | 1.202:1, 62,833 um2 die, 66.5% of the scan netlist and SRAMs | 12 |
| static IR drop per rail | 2% | VDD 0.30%, VSS 0.27% at 83.1 mW | 12 |
| SLVT share | 35% of cells at most | 18.6% of 102,251 cells | own check, 12 |
| rule check (clock layers, reserved tracks, padding) | 0 / 0 / 0 | 0 / 0 / 0 | own check, 12 |
| router violations, DRC, LVS | 0 | 0, 0 (sampled windows), pass | 12 |
| coverage, lines and branches | 90% | 99.6%, 98.3% | 12 |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 12 |
| ECO: release cells moved or removed | 0 | 0 and 0, 112 cells added, 167 nets rerouted | 11, 12 |
| timing models against flat timing | 2 ps or 2% | 0 figures out in every mode and corner, within 1.0 ps with BUFx2 drivers | own check, 12 |

Release 1.0 keeps its figures of runs 9 and 10: the same timing, clocks and
drop, 102,139 cells and 83.0 mW.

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
capture mode.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the project's own checks on their planted faults, the flow at
full size through detailed routing, the early sign-off on the placed design,
the floorplan and scan target check, the layout health check, equivalence of
the last netlist with the RTL and the rule check. It then runs ECO 1 on that
layout and judges it the same way, with sign-off's function checks and frozen
table on the patched design.

`make signoff` rebuilds release 1.0 and then ECO 1 from a clean checkout to
GDS and hand-off views, and runs the whole sign-off and the project's own
checks on each. `make handoff` and `make eco1-handoff` build the GDS, LEF,
Liberty, netlist, SPEF and SDC alone, with a manifest of their SHA-256 sums.
The abstract, the six timing models and the two mode constraints are committed
in `handoff/` for release 1.0 and in `handoff/eco1/` for release 1.1, and
sign-off checks that they equal the ones just built.

The project needs the machine's `signoff` command, which is the sign-off, and
the synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`, with the ASAP7 platform of the installed flow scripts.

## Contents

| folder | what |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `tb/` | the self-checking bench, its reference model and simulation models |
| `eco/` | ECO 1: the RTL, model and bench patches, the patch cells' RTL and constraints, and the ECO's design description |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and final stages, and ECO 1 |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both releases, locked limits and the pending list |
| `doc/` | interface specification, design plan, design review, integration notes |
| `handoff/` | the releases' abstracts, timing models and constraints, as `make views` wrote them |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular program |
