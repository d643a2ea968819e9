# Greenstone-CFR

Greenstone-CFR is the crest factor reduction block of the radio-unit SoC. It takes two
100 MHz NR carriers at 122.88 Msps on a 64-bit AXI4-Stream, predicts the peaks of their
composite at eight times the carrier rate, solves each cluster of up to four peaks by a
truncated Neumann series and subtracts weighted pulses from both carriers, in two passes,
with a fixed carrier latency. It is hardened flat on ASAP7 as the level `cfr` at 983.04 MHz,
with five SRAM macros, and is configured over APB.

![Routed layout](doc/images/cfr_routed_small.png)

The block is **signed off**. `make signoff` from an empty build folder (run 8, commit
4c85e09) gave SIGNOFF PASS in both modes at SS, TT and FF, and every check of the
project's own passed (runs/r08_rebuild.rst). Run 8 rebuilt run 7's layout with the same
figures and signed it off with the ten-run testbench.

| target | specification | measured | run |
|---|---|---|---|
| dsp_clk at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1017.25 ps | +24.9 ps setup slack (func); shift +723.4 ps | run 8, whole sign-off |
| hold at SS and FF, both modes | at least 0 | +9.7 ps at FF, +20.3 ps at SS | run 8, whole sign-off |
| clusterer loop setup slack, no exception | at least 0 at SS and FF | +239.9 ps SS, +618.7 ps FF routed; +155.3 ps, +561.0 ps placed | run 8, `make loop-slack-routed`, `make loop-slack` |
| dsp_clk insertion delay and skew | at most 350 ps, 80 ps | 230.1 ps max, 26.8 ps skew at SS; 148.8 ps, 22.5 ps at FF | run 8, `make check-clock-tree` |
| carrier latency, the same for every beat | at most 640 cycles | 631 cycles, spread 0 | bench, every run |
| solver latency, window close to weights | at most 96 cycles (40 by the latency budget) | 33 to 36 cycles, 35 in the workload | bench, SOLVER_WORST |
| pool size | 4 to 8 | 4 | bench, CAP |
| peak interval, pool size times interval | at most 64, at most 256 | 64 cycles, 256 | bench, `+test=workload` |
| static IR drop per rail, bumps every 50 um | at most 3% | 2.75% VDD, 2.10% VSS at 49.4 mW workload power (estimates) | run 8, whole sign-off |
| SLVT share of cells | at most 35% | 26.8% | run 8, `make check-slvt` |
| utilization | 54% at the start | 54.3% at synthesis, 61.6% routed | runs 2 and 8 |
| cells (planned about 52,000) | estimate | 74,789 synthesized; 83,735 routed with the tree, repair and port buffers, taps and fillers left out | run 8 |
| routing | M1 to M7 for signals | no overflow, no router violation | run 8 |

Figures on paths through the SRAMs, and the power and IR figures, rest on the typical-only
SRAM views and are estimates. The table's figures come from the flow and checks at commit
`4c85e09`, on the RTL frozen at commit 8f19eae. runs/README.rst lists every run and its
record, and runs/signoff.csv holds the figures that the sign-off run recorded.

## Status

Closed: the specification, interface, integration notes and design review (doc/); the
bit-exact model (model/); the whole RTL at full size, frozen at commit 8f19eae after the
second review's three cases (R13 to R15 in doc/design_review.rst); its self-checking
testbench against the model (ten runs, every output beat and APB read compared),
coverage (99.2% of lines, 97.8% of branches) and mutants; unit testbenches of the
clusterer, pool and solver; the four-state check; the constraints for both modes; the
flow from synthesis through scan stitching, clock trees, routing, fill and the GDS merge;
equivalence of the placed netlist; the hand-off views with their own check; and the
project's own checks (floorplan, loop slack placed and routed, SLVT share, clock tree,
utilization, scan shift through all sixteen chains).

Open: the hand-off views' Liberty timing through the SRAMs rests on the typical-only
views. The models agree with the routed block's own timing within 1.6 ps at every port
(8 ps allowed, *Greenstone-CFR integration notes*, section Checking the models), but their
check has not yet run inside a whole sign-off. The equivalence proof in CI covers the
placed netlist. The
routed netlist is covered by sign-off's `equiv` and `rtl` checks, and the project's own
job proved it on runs 6 and 8, outside CI. Four mutants survive that no port-level test
can catch, and tb/README.rst gives the reason for each. The sign-off DRC deck checks 47
of the die's 234 windows per draw. Twenty-seven more draws on run 8 (`--seed 2` to `28`)
passed too, and the 28 draws together covered 221 windows. No draw reached the other 13,
so they have had no DRC run: 11 overlap an SRAM macro, and 2 lie on the south edge
between the kernel RAMs. The SRAM macros are empty cells in the GDS, because the kit ships no layout for
them. No sign-off item is pending, so signoff/pending does not exist.

## Use

You need the installed tools that tools/README.rst lists (synthesis, place and route,
simulation and equivalence) and the sign-off command `signoff`, which is the project's
sign-off; only its SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through detailed placement with the floorplan, scan-stitch and early sign-off checks, equivalence, and the four-state check with its failing case |
| `make finish` | the whole flow to the routed database, netlist and GDS in build/finish/, each stage restarted only when its inputs change |
| `make handoff` | the hand-off views of the routed layout (Liberty of both modes at SS and FF, each in a session of its own, SPEF, SDC of both modes, LEF, netlist, GDS), then their checks, `make check-handoff` and `make check-models` |
| `make checks` | SLVT share, clock tree, utilization and scan shift on the routed layout |
| `make signoff` | the flow to GDS, the whole sign-off with its record, then the project's own checks and the hand-off views |
| `make loop-slack`, `make loop-slack-routed` | the clusterer loop's worst setup slack at SS and FF, placed or routed |
| `signoff run signoff/cfr.toml` | the whole sign-off of build/finish/ alone |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

The build folder `build/` can be a link to a cache folder of your choice. `.ci/run` took
1149 s (about 19 minutes) on 15 cores from a fresh clone of commit 4c85e09 with an empty
HOME, while a whole sign-off ran beside it. Most of that time goes to the mutant check,
placement, the early sign-off and equivalence.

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
