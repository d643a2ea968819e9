# Greenstone-CFR

Greenstone-CFR is the crest factor reduction block of the radio-unit SoC. It takes two
100 MHz NR carriers at 122.88 Msps on a 64-bit AXI4-Stream, predicts the peaks of their
composite at eight times the carrier rate, solves each cluster of up to four peaks by a
truncated Neumann series and subtracts weighted pulses from both carriers, in two passes,
with a fixed carrier latency. It is hardened flat on ASAP7 as the level `cfr` at 983.04 MHz,
with five SRAM macros, and is configured over APB.

![Routed layout](doc/images/cfr_routed_small.png)

The block is **signed off**. The whole sign-off run on the routed layout of run 6 gave
SIGNOFF PASS in both modes at SS, TT and FF (runs/r06_signoff.rst).

| target | specification | measured | run |
|---|---|---|---|
| dsp_clk at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1017.25 ps | +28.6 ps setup slack (func); shift +607.9 ps | run 6, whole sign-off |
| hold at SS and FF, both modes | at least 0 | +10.0 ps at FF, +23.0 ps at SS | run 6, whole sign-off |
| clusterer loop setup slack, no exception | at least 0 at SS and FF | +160.3 ps SS, +586.6 ps FF (placed) | run 6, `make loop-slack` |
| dsp_clk insertion delay and skew | at most 350 ps, 80 ps | 229.7 ps max, 23.9 ps skew at SS; 144.2 ps, 21.3 ps at FF | run 6, `make check-clock-tree` |
| carrier latency, the same for every beat | at most 640 cycles | 631 cycles, spread 0 | bench, every run |
| solver latency, window close to weights | at most 96 cycles | 35 cycles | bench, SOLVER_WORST |
| pool size | 4 to 8 | 4 | bench, CAP |
| peak interval, pool size times interval | at most 64, at most 256 | 64 cycles, 256 | bench, `+test=workload` |
| static IR drop per rail, bumps every 50 um | at most 3% | 2.75% worst rail, 49.2 mW workload power (estimate) | run 6, whole sign-off |
| SLVT share of cells | at most 35% | 27.7% | run 6, `make check-slvt` |
| utilization | 54% at the start | 54.3% at synthesis, 62.0% routed | runs 2 and 6 |
| cells (planned about 52,000) | estimate | 75,747 synthesized, 85,095 placed with the tree and repair | runs 3 and 6 |
| routing | M1 to M7 for signals | no overflow, no router violation | run 6 |

Figures on paths through the SRAMs, and the power and IR figures, rest on the typical-only
SRAM views and are estimates. The table's figures come from the flow at commit `c04e41b`, on the RTL frozen at commit
dd7d859. runs/README.rst lists every run and its record, and runs/signoff.csv holds the
figures that the sign-off run recorded.

## Status

Closed: the specification, interface, integration notes and design review (doc/); the
bit-exact model (model/); the whole RTL at full size, frozen at commit dd7d859; its
self-checking testbench against the model (nine runs, every output beat and APB read
compared), coverage (99.2% of lines, 97.8% of branches) and mutants; the four-state check;
the constraints for both modes; the flow from synthesis through scan stitching, clock trees,
routing, fill and the GDS merge; equivalence of the placed netlist; and the project's own
checks (floorplan, loop slack, SLVT share, clock tree, utilization, scan shift through all
sixteen chains).

Open: the hand-off views that `make handoff` writes (LEF, Liberty and SPEF at SS and FF,
netlist, SDC and GDS in build/handoff/) were built once from run 6 and are read by no check
of their own, and their Liberty timing through the SRAMs rests on the typical-only views.
The equivalence proof in CI covers the placed netlist. The routed netlist of run 6 was
proved once by the same job, and sign-off's `equiv` and `rtl` checks cover it too. Four mutants survive that no port-level test can catch, and
tb/README.rst gives the reason for each. The SRAM macros are empty cells in the GDS, because
the kit ships no layout for them. No sign-off item is pending, so signoff/pending does not
exist.

## Use

You need the installed tools that tools/README.rst lists (synthesis, place and route,
simulation and equivalence) and the sign-off command `signoff`, which is the project's
sign-off; only its SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through detailed placement with the floorplan, scan-stitch and early sign-off checks, equivalence, and the four-state check with its failing case |
| `make finish` | the whole flow to the routed database, netlist and GDS in build/finish/, each stage restarted only when its inputs change |
| `make handoff` | the hand-off views of the routed layout, each corner's Liberty and SPEF in a session of its own |
| `make checks` | SLVT share, clock tree, utilization and scan shift on the routed layout |
| `make loop-slack` | the clusterer loop's worst setup slack at SS and FF |
| `signoff run signoff/cfr.toml` | the whole sign-off of build/finish/ |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

The build folder `build/` can be a link to a cache folder of your choice. CI took about
21 minutes on 15 cores from a fresh clone, most of it in the mutant check, placement, the
early sign-off and equivalence.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | the RTL, one module per file |
| model/ | the bit-exact Python reference and its tests |
| tb/, tests/ | the testbench, its generated cases, unit benches, scan and four-state checks |
| constraints/ | SDC by mode |
| flow/ | the layout scripts and settings by stage |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration, limits, feed points and open items |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything specific to the installed tools |
