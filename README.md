# Sylvanite-DMU

Sylvanite-DMU is the low-rank demura engine of an XR headset's display
pipeline. It corrects 10-bit RGB pixels two at a time on 64-bit AXI4-Stream,
adding to each subpixel an offset rebuilt from a rank-4 model of the panel at
five calibration gray planes and blended between the two planes that bracket
its code. The model arrives on a 128-bit fetch stream, and software sets it up
over APB3. The block is one flat level, `dmu`, on ASAP7 at 1.4 GHz with 20 SRAMs
of 256 x 128 bits.

<img src="runs/r05_layout.png" width="320" alt="routed layout of dmu">

**Status: not signed off.** The RTL is frozen at commit 282ffd2, with the
outline (274.428 x 228.960 um die). The last full sign-off (run 5) passed 27
checks and missed setup at the slow corner by 22.8 ps on six endpoints of the
fetch input path. That miss stands in `signoff/pending` with its cause, and
`runs/r05_signoff.rst` gives the attempts so far and the next step.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 0.714 ns | setup -22.8 ps at SS (open), +77.2 ps at TT | run 5, e41b759 |
| hold at FF and SS, both modes | 0 ps or more | +10.7 ps (FF), +30.3 ps (SS) | run 5, e41b759 |
| skew within `clk` | 60 ps | 18.6 ps | run 5, e41b759 |
| throughput, sink always ready | 2800 Mpixel/s | 2801.1 Mpixel/s | run 5, bench |
| throughput, sink high-high-low | 1800 Mpixel/s | 1867.6 Mpixel/s | run 5, bench |
| pixel in to pixel out | 11 cycles at most | 8 cycles | run 5, bench |
| outline | 1.2:1 at 66% | 1.202:1, 66.1% at freeze | run 3, 282ffd2 |
| static IR drop per rail | 2% | 0.30% at 80.9 mW | run 5, e41b759 |
| SLVT share | 35% of cells at most | 19.9% of 101,829 cells | own check on run 5 |
| rule check (clock layers, reserved tracks, padding) | 0 / 0 / 0 | 0 / 0 / 0 | own check on run 5 |
| router violations, DRC, LVS | 0 | 0, 0 (sampled windows), pass | run 5, e41b759 |
| coverage, lines and branches | 90% | 99.6%, 98.2% | run 5 |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | run 5 |

Closed: function, coverage, mutants, equivalence, crossings, structure,
electrical, hold, clocks, power, IR drop, DRC, LVS, routing and the goals.
Open: setup at the slow corner in `func`.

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
their SHA-256 sums.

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
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular program |
