# Greenstone-CFR

Greenstone-CFR is the crest factor reduction block of the radio-unit SoC. It takes two
100 MHz NR carriers at 122.88 Msps on a 64-bit AXI4-Stream, predicts the peaks of their
composite at eight times the carrier rate, solves each cluster of up to four peaks by a
truncated Neumann series and subtracts weighted pulses from both carriers, in two passes,
with a fixed carrier latency. It is hardened flat on ASAP7 as the level `cfr` at 983.04 MHz,
with five SRAM macros, and is configured over APB.

![Routed layout](doc/images/cfr_routed_small.png)

Release 1.0 is **signed off**. From a fresh clone of commit 7e6d9d6 and an empty build
folder, `make signoff` gave SIGNOFF PASS in both modes at SS, TT and FF, with the outline
goal and the record check passing, and every check of the project's own passed. The
release bars of the sign-off command (`make release`) passed on the same layout, and the
hand-off views of both modes passed their check against the block's own timing (run 10,
runs/r10_release.rst). Release 1.1, a metal-only change of release 1.0 built from its
spare cells, is signed off as well (section Release 1.1).

| target | specification | measured | run |
|---|---|---|---|
| dsp_clk at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1017.25 ps | +27.3 ps setup slack (func); shift +728.3 ps | run 10, whole sign-off |
| hold at SS and FF, both modes | at least 0 | +6.3 ps at FF (shift), +8.1 ps at FF (func), +20.6 ps at SS | run 10, whole sign-off |
| clusterer loop setup slack, no exception | at least 0 at SS and FF | +254.3 ps SS, +622.3 ps FF routed; +163.2 ps, +565.4 ps placed | run 10, `make loop-slack-routed`, `make loop-slack` |
| dsp_clk insertion delay and skew | at most 350 ps, 80 ps | 233.5 ps max, 23.7 ps skew at SS; 151.0 ps, 21.0 ps at FF | run 10, `make check-clock-tree` |
| carrier latency, the same for every beat | at most 640 cycles | 631 cycles, spread 0 | run 10, bench, every run |
| solver latency, window close to weights | at most 96 cycles (40 by the latency budget) | 33 to 36 cycles, 35 in the workload | run 10, bench, SOLVER_WORST |
| pool size | 4 to 8 | 4 | run 10, bench, CAP |
| peak interval, pool size times interval | at most 64, at most 256 | 64 cycles, 256 | run 10, bench, `+test=workload` |
| static IR drop per rail, bumps every 50 um, at the worst alignment | at most 3% | 2.36% VDD, 1.04% VSS at 49.5 mW workload power (estimates) | run 10, whole sign-off; other alignments run 9 |
| SLVT share of cells | at most 35% | 26.7% | run 10, `make check-slvt` |
| outline | 1.4:1, die at most 23,291 um2 | 179.712 x 129.600 um, 23,291 um2 | run 10, goal `die_area_um2` |
| utilization | 54% at the start | 54.3% at synthesis, 62.3% routed | runs 2 and 10 |
| cells (planned about 52,000) | estimate | 74,789 synthesized; 85,155 routed with the tree, repair, port buffers and 864 spare cells, taps and fillers left out | run 10 |
| routing | M1 to M7 for signals | no overflow, no router violation | run 10 |

Figures on paths through the SRAMs, and the power and IR figures, rest on the typical-only
SRAM views and are estimates. The table's figures come from run 10, the flow and checks of
commit 7e6d9d6 on the RTL frozen at commit 8f19eae. runs/README.rst lists every run and
its record, and runs/signoff.csv holds the figures that every whole sign-off is held to.

## Release 1.0

The sources of release 1.0 are commit 7e6d9d6. The records of its release run, run 10,
are in the commit that adds runs/r10_release.rst, which changes only documents and run
records.

Closed: the specification, interface, integration notes and design review (doc/); the
bit-exact model (model/); the whole RTL at full size, frozen at commit 8f19eae; its
self-checking testbench against the model (ten runs, every output beat and APB read
compared), coverage (99.2% of lines, 97.8% of branches) and mutants; unit testbenches of
the clusterer, pool and solver; the four-state check; the constraints for both modes; the
flow from synthesis through scan stitching, spare cells, clock trees, routing, fill and
the GDS merge; a power grid that meets the IR limit at every bump alignment checked;
equivalence of the placed and routed netlists; the hand-off views of both modes at SS and
FF with their check against the block's timing; and the project's own checks (floorplan,
loop slack placed and routed, SLVT share, clock tree, utilization, scan shift through all
sixteen chains).

Open: the SRAM macros are empty cells in the GDS, because the kit ships no layout for them,
and the SoC must merge their layout. Timing through them, power and IR rest on their
typical-only views and are estimates. The sign-off DRC deck checks 47 of the die's 234
windows per draw. Twenty-seven more draws on run 8's GDS passed, and the 28 draws together
covered 221 windows; no draw reached the other 13 (11 overlap an SRAM macro, 2 lie on the
south edge between the kernel RAMs). Run 10's GDS passed its own draw and four more
(`--seed 2` to `5`).
Four mutants survive that no port-level test can catch, and tb/README.rst gives the reason
for each. IR drop at alignments other than the signed-off one comes from `--only ir` runs
on run 9. No sign-off item is pending, so signoff/pending does not exist.

The hand-off views come from `make handoff` on the routed layout, in build/handoff/: GDS,
LEF, the netlist, SPEF at SS and FF, the SDC of each mode, and Liberty models of `func` and
`shift` at SS and FF, each written in a session of its own. *Greenstone-CFR integration
notes* describes each view and what the SoC must add.

## Release 1.1

Release 1.1 is a metal-only change of release 1.0. A clearing write to a counter keeps the
events of its own cycle instead of losing them, a write to `SOLVER_WORST` keeps the latency
delivered in its cycle, and `CAP[31:24]` reads the release (0x01). *Greenstone-CFR
interface* lists what release 1.0 does differently. Release 1.0 stays as it is and is
rebuilt by the same flow. The RTL, model and testbench changes are patches in `eco/` that
make applies to a copy, and `make eco1` builds release 1.1 from release 1.0's routed
database by rewiring 73 of the 864 spare cells, with no cell added, moved or resized.

![Release 1.1 ECO](doc/images/cfr_eco1.png)

| figure | release 1.0 (run 9) | release 1.1 (run 11) |
|---|---|---|
| setup at SS, hold at FF | +27.3 ps, +6.3 ps | +27.3 ps, +6.7 ps |
| loop slack routed, SS and FF | +254.3 ps, +622.3 ps | +254.3 ps, +622.3 ps |
| dsp_clk insertion and skew at SS | 233.5 ps, 23.7 ps | 233.6 ps, 23.8 ps |
| IR drop, power (estimates) | 2.36%, 49.47 mW | 2.36%, 49.47 mW |
| wire length | 444,819 um | 447,611 um |
| spares used, nets rerouted | none | 73, 157 |
| layers changed | none | M1 to M7, V1 to V6 |

Release 1.1 is **signed off**. Its sources are commit ce5c6f7, and the records of its
release run are in the commits after it, which change only documents and run records.
From a fresh clone of ce5c6f7 and an empty build folder, `make signoff` built release 1.0,
signed it off as `cfr`, built release 1.1 from its routed database and signed it off as
`cfr_eco1`, each with SIGNOFF PASS and the goals and record checks passing, and every
check of the project's own passed on both layouts (run 12, runs/r12_release11.rst).
`make release` then passed the sign-off command's release bars on both layouts, and the
hand-off views of both passed their checks again. The table's figures come from run 11
(runs/r11_eco1.rst), and run 12 gave them again.

Closed: the patches and their bench (twelve runs, which the frozen RTL fails), the review
of the change (design review rows R19 to R25), the ECO stage and its plan, its
equivalence with the patched RTL, the whole sign-off of `cfr_eco1` with its `[frozen]`
table and goals, the project's own checks on the release 1.1 layout, and its hand-off
views with their checks (`make eco1-handoff`). *Greenstone-CFR integration notes* say which
views to take for release 1.1 and list the spares used and left.

Open: the ECO changes 13 masks, because every net it taps is rerouted whole. A read and a
clearing write still lose the events between the two transfers, as the interface says.
Extra mutant draws with other seeds leave survivors that were not worked out, and the
draw of `--seed 3` is under the bar. Release 1.0's open items above hold for release 1.1
too.

## Use

You need the installed tools that tools/README.rst lists (synthesis, place and route,
simulation and equivalence) and the sign-off command `signoff`, which is the project's
sign-off; only its SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through detailed placement with the floorplan, scan-stitch and early sign-off checks, equivalence, and the four-state check with its failing case |
| `make finish` | the whole flow to the routed database, netlist and GDS in build/finish/, each stage restarted only when its inputs change |
| `make signoff` | the flow to GDS, the whole sign-off held to runs/signoff.csv, then the project's own checks and the hand-off views, first of release 1.0 and then of release 1.1 |
| `make signoff-record`, `make eco1-signoff-record` | the whole sign-off of release 1.0 or 1.1, writing its figures to runs/signoff.csv; only after a change that moves them |
| `make release` | the sign-off command's release bars on the layouts that `make signoff` left, then the hand-off views again, for both releases |
| `make eco1` | release 1.1: the patched sources, their synthesis, the ECO plan and the ECO on release 1.0's routed database, in build/eco1/ |
| `make eco1-equivalence`, `make eco1-checks`, `make eco1-handoff` | release 1.1's equivalence with its patched RTL, the project's own checks on its layout, and its hand-off views |
| `make handoff` | the hand-off views of the routed layout, then `make check-handoff` and `make check-models` |
| `make checks` | SLVT share, clock tree, utilization and scan shift on the routed layout |
| `make loop-slack`, `make loop-slack-routed` | the clusterer loop's worst setup slack at SS and FF, placed or routed |
| `make power-sources` | the IR check's feed points at the signed-off bump alignment |
| `make unit-picture`, `make spare-picture`, `make eco1-picture` | the placement by unit, the spare cells, and the spares and registers of release 1.1 |
| `signoff run signoff/cfr.toml` | the whole sign-off of build/finish/ alone; `-D bumps=FILE` feeds another bump alignment |
| `signoff run signoff/cfr_eco1.toml` | the whole sign-off of release 1.1 in build/eco1/finish/ alone |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

The build folder `build/` can be a link to a cache folder of your choice. `.ci/run` took
836 s on 15 cores from a fresh clone of commit ce5c6f7 with an empty HOME, while
the release run of release 1.1 went on beside it. Most of that time goes to the mutant check, placement,
the early sign-off and equivalence.

![Placement by unit](doc/images/cfr_units.png)

The placement follows the data flow only in part. Pass one's predictor fills the west
half and pass two's the east, with the solver across the north and the pool between and
east of the kernel RAMs. Both clusterers sit together in the north-west next to the
register file, and pass two's rotator fills the gap between the kernel RAMs, where the
floorplan planned the pool's tap multipliers. The spare cells are shown in
doc/images/cfr_spares.png.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, pictures |
| rtl/ | the RTL, one module per file |
| model/ | the bit-exact Python reference and its tests |
| tb/, tests/ | the testbench, its generated cases, unit benches, scan and four-state checks |
| constraints/ | SDC by mode |
| flow/ | the layout scripts and settings by stage |
| scripts/ | the project's own checks of the layout and the hand-off views |
| signoff/ | sign-off configuration, limits and feed points |
| runs/ | the table of runs and a record of each run that decided something |
| eco/ | release 1.1: the patches of the RTL, model and testbench, the ECO plan and stage, and their make include |
| tools/ | everything specific to the installed tools |
