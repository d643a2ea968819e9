# Greenstone-CFR

Greenstone-CFR is the crest factor reduction block of the radio-unit SoC. It takes two
100 MHz NR carriers at 122.88 Msps on a 64-bit AXI4-Stream, predicts the peaks of their
composite at eight times the carrier rate, solves each cluster of up to four peaks by a
truncated Neumann series and subtracts weighted pulses from both carriers, in two passes,
with a fixed carrier latency. It is hardened flat on ASAP7 as the level `cfr` at 983.04 MHz,
with five SRAM macros, and is configured over APB.

![Placed layout](doc/images/cfr_placed_small.png)

The block is **not signed off**. The figures below come from commit `COMMIT`; each names the
run that made it (runs/ holds the records).

| target | specification | measured | run |
|---|---|---|---|
| dsp_clk period at SS 0.63 V 100 C with OCV | 1017.25 ps | placed WNS +12.4 ps, ideal clocks | run 2, detailed placement |
| clusterer loop setup slack, SS and FF, no exception | at least 0 | +199.7 ps SS, +577.7 ps FF (placed) | run 2, `make loop-slack` |
| carrier latency, the same for every beat | at most 640 cycles | 631 cycles, spread 0 | bench, every run |
| solver latency, window close to weights | at most 96 cycles | 35 cycles | bench, SOLVER_WORST |
| pool size | 4 to 8 | 4 | bench, CAP |
| peak interval, pool size times interval | at most 64, at most 256 | 64 cycles, 256 | bench, `+test=workload` |
| cells (planned 52,000) | estimate | 75,969 at POOL_SIZE 4, 80,691 at 8 | runs 2 and 1, synthesis |
| SLVT share of cells | at most 35% | 24.4% (synthesis) | run 2 |
| utilization at the start | 54% | 54% at synthesis, 58.9% placed | run 2 |
| dsp_clk insertion delay, skew | at most 350 ps, 80 ps | not built yet | |
| static IR drop per rail | at most 3% | not run yet | |
| hold at SS and FF | at least 0 | not repaired yet (tree not built) | |

## Status

Closed: the specification and interface (doc/), the bit-exact model (model/), the whole RTL at
full size, its self-checking testbench against the model (nine runs, every output beat and APB
read compared), the mutant check, the four-state check, the constraints for both modes, and the
flow from synthesis through detailed placement with its floorplan, power grid and scan flop swap.

Open: scan stitching, the clock trees, routing, the GDS, power and IR drop, and a whole sign-off
run. signoff/pending lists every open item with its figure.

## Use

You need the installed tools that tools/README.rst lists (synthesis, place and route,
simulation and equivalence) and the sign-off command `signoff`, which is the project's
sign-off; only its SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench and mutants, the flow through global placement with its floorplan check, early sign-off and equivalence |
| `make place` | synthesis, floorplan, power grid, scan flops and placement, each stage restarted only when its inputs change |
| `make loop-slack` | the clusterer loop's worst setup slack at SS and FF |
| `make xcheck` | the four-state check of the control outputs after reset |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

The build folder `build/` can be a link to a cache folder of your choice.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | the RTL, one module per file |
| model/ | the bit-exact Python reference and its tests |
| tb/, tests/ | the testbench, its generated cases, unit benches, the four-state check |
| constraints/ | SDC by mode |
| flow/ | the layout scripts and settings by stage |
| scripts/ | own checks of the placed design |
| signoff/ | sign-off configuration, limits and open items |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything specific to the installed tools |
