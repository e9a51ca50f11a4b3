# Sylvanite-DMU

Sylvanite-DMU is the low-rank demura engine of an XR headset's display
pipeline. It corrects 10-bit RGB pixels two at a time on 64-bit AXI4-Stream,
adding to each subpixel an offset rebuilt from a rank-4 model of the panel at
five calibration gray planes and blended between the two planes that bracket
its code. The model arrives on a 128-bit fetch stream, and software sets it up
over APB3. The block is one flat level, `dmu`, on ASAP7 at 1.4 GHz with 20 SRAMs
of 256 x 128 bits.

<img src="runs/r09_layout.png" width="320" alt="routed layout of dmu">

**Status: release 1.0, signed off.** The layout of run 9 reads SIGNOFF PASS
in both modes at the slow, typical and fast corners, and the release run
(`signoff run signoff/dmu.toml --release`) on the layout that `make signoff`
builds from a clean checkout of commit 56bab64 reads SIGNOFF PASS
(`runs/r10_release.rst`). The outline has not moved since RTL freeze (274.428 x
228.960 um die). The RTL was reopened once after freeze, on the report of run
5, to register the fetch beat at the north edge (commit 53f5668).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 0.714 ns | setup +11.3 ps at SS, +135.7 ps at TT, +183.2 ps at FF | run 9, ef2ee73 |
| hold at SS, TT and FF, both modes | 0 ps or more | +10.2 ps (FF), +30.7 ps (SS) | run 9, ef2ee73 |
| skew within `clk` | 60 ps | 20.5 ps (sign-off), 29.0 ps at SS with SRAM clock pins (own check) | run 9 |
| clock-path slew | 50 ps (constraints), 60 ps at register pins | 45.1 ps at SS on any tree pin, 23.9 ps at register pins (TT) | run 9 |
| throughput, sink always ready | 2800 Mpixel/s | 2801.1 Mpixel/s | run 9, bench |
| throughput, sink high-high-low | 1800 Mpixel/s | 1867.6 Mpixel/s | run 9, bench |
| pixel in to pixel out | 11 cycles at most | 8 cycles | run 9, bench |
| outline | 1.2:1 at 66%, frozen | 1.202:1, 62,833 um2 die, 66.5% of the scan netlist and SRAMs | run 9 |
| static IR drop per rail | 2% | VDD 0.30%, VSS 0.27% at 83.0 mW | run 9, ef2ee73 |
| SLVT share | 35% of cells at most | 18.6% of 102,139 cells | own check on run 9 |
| rule check (clock layers, reserved tracks, padding) | 0 / 0 / 0 | 0 / 0 / 0 | own check on run 9 |
| router violations, DRC, LVS | 0 | 0, 0 (sampled windows), pass | run 9, ef2ee73 |
| coverage, lines and branches | 90% | 99.6%, 98.3% | run 9 |
| mutants caught, all and control | 85%, 70% | 100%, 100% | run 9 |
| flow's routed timing against sign-off | within about 10 ps | within 3.8 ps of worst slack, every mode and corner | run 9 |
| repeatability | two clean builds equal | equal to the byte at every stage | runs 8 and 9 |

Closed: every sign-off check, the rule check, the outline, the flow's timing
agreement with sign-off and the repeatability of the build. Open: the timing
models miss the project's own model check on four `scan_in` figures in
`shift` at the slow corner, by up to 3.5 ps against a tolerance of 2 ps or 2%,
so `make signoff` still fails on its own checks (`signoff/pending`,
`runs/r10_release.rst`). The known limits of the kit and the views are in
`doc/integration.rst` (a typical-only SRAM timing view, one extraction rule
set for all corners, sampled DRC windows, no scan capture mode).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the project's own checks on their planted faults, the flow at
full size through detailed routing, the early sign-off on the placed design,
the floorplan and scan target check, the layout health check, equivalence of
the last netlist with the RTL and the rule check.

`make signoff` rebuilds the block from a clean checkout to GDS and hand-off
views and runs the whole sign-off and the project's own checks. `make handoff`
builds the GDS, LEF, Liberty, netlist, SPEF and SDC alone, with a manifest of
their SHA-256 sums. The abstract, the six timing models and the two mode
constraints of the release are committed in `handoff/`, and sign-off checks
that they equal the ones just built.

The project needs the machine's `signoff` command, which is the sign-off, and
the synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`, with the ASAP7 platform of the installed flow scripts.

## Contents

| folder | what |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking bench, its reference model and simulation models |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and final stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface specification, design plan, design review, integration notes |
| `handoff/` | the release's abstract, timing models and constraints, as `make views` wrote them |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular program |
