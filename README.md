# Greenstone-CFR

Greenstone-CFR is the crest factor reduction block of the radio-unit SoC. It takes two
100 MHz NR carriers at 122.88 Msps on a 64-bit AXI4-Stream, predicts the peaks of their
composite at eight times the carrier rate, solves each cluster of up to four peaks by a
truncated Neumann series and subtracts weighted pulses from both carriers, in two passes,
with a fixed carrier latency. It is hardened flat on ASAP7 as the level `cfr` at 983.04 MHz,
with five SRAM macros, and is configured over APB. The same RTL also gives the derivative
`cfr_pool8`, with eight pulse generators in place of four, for an SoC that needs twice the
pulse throughput, and the speed grade `cfr_1228`, the cell `cfr` at 1228.8 MHz for carriers
at 153.6 Msps, which meets every target of its own but is not yet signed off.

![Routed layout of cfr](doc/images/cfr_routed_small.png) ![Routed layout of cfr_pool8](doc/images/cfr_pool8_routed_small.png)

Routed layouts of run 28: `cfr` (left) and `cfr_pool8` (right).

## Head: three faults of release 2.1 mended

Release 2.1 has three faults that the head mends in all three cells, each with a run of the
testbench that fails on release 2.1's RTL and passes on the head's (RTL of commit 4ba378e,
cases `dsp_reset` and `realign`):

- A read met by a `dsp_rst_n` fall could complete without `apb_pslverr` and with read data
  0. The bridge's `dsp_clk` side now keeps its acknowledge and answer word through its reset
  while the request is open.
- A write launched just before the bridge sees a short `dsp_rst_n` could complete with
  `apb_pslverr` and still take effect. A launched request now stays open until the
  `dsp_clk` domain answers it.
- A realignment one cycle after phase 0 left that phase 0 out of the strobe hold-off, and a
  strobe there waited for sample 0. Every phase 0 now counts and takes a strobe, and the
  copy of the staged settings is made in the strobe's own cycle.

`CAP[31:24]` still reads 0x03, so software cannot tell the head's RTL from release 2.1's by
the release field. From an empty build folder, `make signoff SIGNOFF_FLAGS=--record` (run
28, runs/r28_mends.rst) gave SIGNOFF PASS for `cfr` and `cfr_pool8` with every goal and
every check of the project's own, on the sources of commit 019f9c4; the routed repair stage
added after it (commit 6a7cbe4) leaves both layouts byte for byte as they were. The grade's
layout, rebuilt with that stage and signed off whole on commit f0677de, met every check
but the two that the clock-gating testbench holds open (SIGNOFF OPEN). Run 29
(runs/r29_reproduce.rst) rebuilt commit cc92257 from a fresh clone on a new machine and
signed it off without renewing the record: SIGNOFF PASS for `cfr` and `cfr_pool8`, every
figure equal to run 28's. The grade gave SIGNOFF OPEN with the same two checks open and its figures
equal to run 28's, and every check of the project's own passed. Run 30
(runs/r30_measures.rst) rebuilt the layouts at commit 6e22d93 and ran the `--seed 2` and
`--seed 3` mutant draws, the power by class and the IR drop at each cell's seven bump
alignments: the draws leave only the survivors that tb/README.rst lists, the power by
class sums to the recorded totals, and every alignment stays within 3%. On `cfr_pool8`
the mirror of its signed-off alignment read 0.005 points more, so the derivative is now
signed off there: run 31 (runs/r31_pool8_alignment.rst), `make CELL=cfr_pool8
signoff-cell SIGNOFF_FLAGS=--record` on commit 2470cee, gave SIGNOFF PASS with every
check of the project's own and the recorded figures unchanged.

| target | `cfr` | `cfr_pool8` | `cfr_1228` |
|---|---|---|---|
| setup at SS (func), shift; hold at FF | +31.9 ps, +744.1 ps; +9.6 ps | +27.9 ps, +736.9 ps; +9.3 ps | +6.8 ps, +518.2 ps; +9.2 ps |
| clusterer loop routed at SS and FF | +153.7 ps, +546.9 ps | +101.4 ps, +509.8 ps | +50.1 ps, +391.3 ps |
| dsp_clk latest sink and skew at SS | 231.7 ps, 26.3 ps | 240.3 ps, 31.6 ps | 230.5 ps, 27.5 ps |
| workload power, IR drop on VDD (estimates) | 33.97 mW, 1.49% | 35.71 mW, 1.42% | 44.86 mW, 2.08% |
| cell area, routed utilization | 11,705 um2, 60.5% | 12,405 um2, 59.6% | 12,579 um2, 64.5% |
| SLVT share, hold repair cells | 16.6%, 1,893 | 15.4%, 1,794 | 33.5%, 1,736 |
| coverage; mutants caught | 100% of lines, 99.5% of branches; 30 of 30, 20 of 20 | 100%, 99.5%; 30 of 30, 20 of 20 | cannot count (clock-gating testbench) |
| carrier latency; solver latency; pool and peak interval | 631 cycles; 33 to 36 cycles; 4 and 64 cycles | 631; 33 to 36; 8 and 32 | 631; 36; 4 and 64 |

The table's figures come from run 28's whole sign-offs and the project's own checks on the
same layouts, except `cfr_pool8`'s IR drop, which comes from run 31. Every routed netlist
is equivalent to the RTL, and no layout has overflow or a router violation.

Closed: the three mends with their tests, the documents that state the mended behaviour
(*Greenstone-CFR interface*, section Where requests meet), the new layouts of all three
cells and their whole sign-offs with the recorded figures renewed, the clock tree stage's
handling of a crossing gate whose inputs share a net (commit 5db6829), the scan enable
tree's slew in the routed repair (commit 6a7cbe4), the extra mutant draws, the power by
class and the IR drop at every bump alignment on the mended RTL's layouts (run 30), and
the derivative's sign-off at the alignment that reads the most on its layout (run 31).

Open:

- The release field does not change with the mends, so release 2.1's faults cannot be told
  from the head's behaviour by `CAP`, and the integration notes' errata list no fault of
  release 2.1. Whether the head becomes a release, and what `CAP[31:24]` then reads, is not
  decided here.
- A table write performed in the one or two cycles between the SRAM write and the bridge's
  acknowledge, when `dsp_rst_n` falls there, stands while its transfer completes with
  `apb_pslverr`, as the interface states.
- The grade's coverage and mutant draw cannot count while the locked clock-gating testbench
  fails at 813.80 ps (signoff/pending), and hold at FF stays under the flow's 10 ps margin
  in all three cells (+9.2 to +9.6 ps).
- With `cfr_tb` alone, the extra draws of `cfr` (`--seed 2` and `--seed 3`) catch 24 and
  25 of 30 mutants over all modules, under the 85% that a release counts; every survivor
  of both benches has a written reason in tb/README.rst (run 30).
- Every power, IR and SRAM-path figure rests on the typical-only SRAM views and is an
  estimate.

## Release 2.1

Release 2.1 holds both cells from one commit: `cfr` with four pulse generators, released
again with two corrections as a drop-in replacement for release 2.0, and the derivative
`cfr_pool8` with eight, in its first release. Both read 0x03 in `CAP[31:24]`, so software
can tell release 2.1 from the releases whose faults it must avoid (*Greenstone-CFR
integration notes*, section Errata). Release 2.1 is **signed off** for both cells. Its
sources are commit 27c9f57 (RTL frozen at 3c8cb6f), and the records of its runs are in the
commits after it, which change only documents, pictures and run records.

From a fresh clone of 27c9f57 and an empty build folder, `make signoff` gave SIGNOFF PASS
for both cells in both modes at SS, TT and FF with the locked limits, every goal met (the
derivative's outline goal of at most 24,877 um2 among them) and the record check holding
all 21 figures of each cell to runs 21 and 22, and every check of the project's own passed,
the equivalence of both routed netlists with the RTL among them; `make release` then passed
the release bars for both cells, and the hand-off views of both modes passed `make
check-handoff` and `make check-models` for each (run 23, runs/r23_release21_release.rst). A
second build from the head gave the same routed DEFs and netlists byte for byte. The
records of release 2.1 begin at commit fff93b5 (runs 21 and 22), and the record of run 23
is the commit that adds runs/r23_release21_release.rst.

| target | specification | `cfr`, run 21 | `cfr_pool8`, run 22 |
|---|---|---|---|
| dsp_clk at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1017.25 ps | +18.9 ps setup slack (func); shift +749.2 ps | +33.8 ps (func); shift +735.4 ps |
| hold at SS and FF, both modes | at least 0 | +10.0 ps at FF | +9.5 ps at FF |
| clusterer loop setup slack, no exception | at least 0 at SS and FF | +117.9 ps SS, +526.3 ps FF routed (corrected, see below); +140.5 ps, +530.0 ps placed | +155.0 ps, +559.3 ps routed (corrected); +177.8 ps, +563.1 ps placed |
| dsp_clk insertion delay and skew, SRAM pins included | at most 350 ps, 80 ps | 233.3 ps latest, 25.0 ps skew at SS; 147.5 ps, 18.8 ps at FF | 243.4 ps, 32.2 ps at SS; 154.0 ps, 23.7 ps at FF |
| carrier latency, the same for every beat | at most 640 cycles | 631 cycles, spread 0 | 631 cycles, spread 0 |
| solver latency, window close to weights | at most 96 cycles (40 by the latency budget) | 33 to 36 cycles, 35 in the workload | 33 to 36 cycles, 35 in the workload |
| pool size; peak interval; their product | `cfr` 4 to 8, at most 64; `cfr_pool8` 8, at most 32; at most 256 | 4; 64 cycles; 256 | 8; 32 cycles; 256 |
| static IR drop per rail, bumps every 50 um, worst alignment | at most 3% | 1.54% VDD at the signed-off alignment, the worst of seven run; 1.26% VSS at the one worst for VSS (estimates) | 1.46% VDD at the signed-off alignment, the worst of seven; 1.16% VSS (estimates) |
| SLVT share of cells | at most 35% | 26.2% | 23.9% |
| outline | 1.4:1; `cfr` die at most 23,291 um2, `cfr_pool8` at most 24,877 um2 | 179.712 x 129.600 um, 23,291 um2 | 185.760 x 133.920 um, 24,877 um2 |
| routing | M1 to M7 for signals | no overflow, no router violation | no overflow, no router violation |
| workload power | `cfr` at most 44.5 mW (release 2.0 goal) | 35.42 mW (estimate) | 37.54 mW (estimate) |
| hold repair cells | `cfr` at most 2,600 (release 2.0 goal) | 1,778 | 1,790 |
| standard-cell area, routed utilization | `cfr` below release 1.0's 12,088 um2, 62.3% (release 2.0 goals) | 11,841 um2, 61.2% | 12,618 um2, 60.5% |
| cells (planned about 52,000 for `cfr`) | estimate | 75,177 synthesized; 82,140 placed with the tree, repair, port buffers and 864 spare cells, fill and tap cells left out (run 23) | 80,511 synthesized; 87,903 placed (run 23) |

The table's figures come from runs 21 and 22 (`make signoff-record` and `make
CELL=cfr_pool8 signoff-record` on commit 27c9f57's sources, record
runs/r21_release21.rst): the whole sign-off for timing, power, IR at the signed-off
alignment, area, outline and routing, the bench for latencies and the pool, and the
project's own checks for the loop slack, clock tree, SLVT share and hold cells. The other
alignments are `ir` runs of their own on the same layouts. Figures on paths through the
SRAMs, and the power and IR figures, rest on the typical-only SRAM views and are
estimates. runs/README.rst lists every run and its record, and runs/signoff.csv holds the
figures that every whole sign-off of each cell is held to.

What changed against release 2.0:

- `STATUS.IDLE` no longer rises in the cycle of the pool's last kernel read (erratum E1,
  design review R32), and a strobe accepted soon after a realignment no longer switches the
  clusterers' settings before its marked sample (erratum E2). `CAP[31:24]` reads 0x03.
- The derivative `cfr_pool8` (`rtl/cfr_pool8.sv`): `cfr` with `POOL_SIZE` at 8 under a top
  of its own name, so that an SoC can hold both cells, on an outline derived from its first
  synthesis and locked as a goal. Every other RTL file is shared, and its ports, pin order,
  clocks, modes, port budgets, memories and targets are `cfr`'s. Its twelve bench cases are
  generated by the model for eight generators (tests/cases/pool8).
- The clusterers sit at the pool's edges and the pool's capture registers at the middle of
  the core, which cut the timing repair cells after the clusterers' registers from 566 to
  113 (run 19).
- Every gate on any path of a clock crossing is copied before hold repair, so no hold buffer
  sits on a bounded crossing wire. The bridge's request kept 140 ps of its 1,017 ps in
  `shift` in release 2.0 and keeps 749 ps now.
- Each SRAM clock gate may take a chain of one to three delay buffers, so that its macro pin
  lands among its registers' arrivals. One SRAM pin set the skew in runs 18 and 19 (46.4 ps
  on `cfr`, 53.7 ps on `cfr_pool8`); now the register leaves do (25.0 ps and 32.2 ps), and
  `cfr` needs 102 fewer hold cells than in run 19.
- `make signoff` proves each routed netlist against the RTL with the equivalence checker,
  and `make release` applies the release bars to both cells.

| figure | `cfr` release 2.0 (run 14) | `cfr` release 2.1 (run 21) | `cfr_pool8` release 2.1 (run 22) |
|---|---|---|---|
| setup at SS, hold at FF | +26.3 ps, +10.0 ps | +18.9 ps, +10.0 ps | +33.8 ps, +9.5 ps |
| setup in shift at SS (the bridge's bounded crossings) | +140.0 ps | +749.2 ps | +735.4 ps |
| dsp_clk latest sink and skew at SS | 242.4 ps, 33.1 ps | 233.3 ps, 25.0 ps | 243.4 ps, 32.2 ps |
| mean dsp_clk arrival at the port registers, SS and FF | 209.4 ps, 131.7 ps | 196.1 ps, 128.4 ps (corrected) | 201.2 ps, 131.2 ps (corrected) |
| timing repair cells, hold cells | 4,142, 1,884 | 4,043, 1,778 | 4,213, 1,790 |
| workload power, IR drop on VDD (estimates) | 35.95 mW, 1.58% | 35.42 mW, 1.54% | 37.54 mW, 1.46% |
| cell area, utilization, wire length | 11,914 um2, 61.5%, 486,164 um | 11,841 um2, 61.2%, 485,670 um | 12,618 um2, 60.5%, 513,300 um |
| SLVT share | 30.9% | 26.2% | 23.9% |

*Greenstone-CFR specification*, section Derivative `cfr_pool8`, sets the derivative beside
`cfr` by unit, power class, loop slack and clock tree, and *Greenstone-CFR integration
notes* give what the SoC needs for each cell: section Release 2.1 for `cfr` against release
2.0, section The derivative `cfr_pool8` for its outline, pins, clock, supply and registers.

![cfr_pool8 placement by unit](doc/images/cfr_pool8_units.png)

Closed in release 2.1: the two corrections and the release field, with the interface,
model, cases and both benches; the derivative's review before design work (design review
rows R32 to R36), its top, outline, floorplan and cases; the whole sign-off of both cells
with the locked limits, the derivative's outline goal among them, recorded in runs 21 and
22; the project's own checks on both layouts; the equivalence of both routed netlists with
the RTL (83 s and 54 s); the `CNT_SAT` chain of `clear_datapath` driven as hard on the
derivative as on `cfr` (three saturated samples a window, 375 over the run); the SRAM clock
pins inside the register arrivals in both cells; the bump alignment that reads the most
drop, signed off in both cells, with seven alignments run on each layout; the hand-off views
of both modes at SS and FF for both cells with `make check-handoff` and `make
check-models`; the errata of releases 1.0 to 2.0 in the integration notes; the release run
from a fresh clone of the release commit, `make signoff` and `make release` for both cells
(run 23), with four more DRC draws on each layout; CI for both cells in 989 s.

Open in release 2.1:

- Hold at FF stays near +10 ps in both cells (+9.5 ps on `cfr_pool8`, +9.7 ps in run 18),
  because hold repair stops at its own margin of 10 ps; the smaller skew shows as fewer hold
  cells instead of more margin.
- `cfr`'s setup slack at SS fell from +27.7 ps (run 19) to +18.9 ps, on a path into pass
  one's NCO phase accumulator, and its timing repair cells rose by 384, spread over the
  predictors and the solver. Both stay within the period with the uncertainty and OCV.
- One mutant of `cfr`'s sign-off draw survives both benches (`rtl/cfr_solver.sv:96`), and
  with the testbench alone the sign-off draws catch 26 of 30 on `cfr` and 27 of 30 on
  `cfr_pool8` over all modules (the bar is 26), and the release draws of run 23 catch 28
  of 30 and 30 of 30. The extra draws with `--seed 2` and `--seed 3` were
  worked out on the sources of run 19 and not run again on release 2.1's RTL; with the
  testbench alone both stay under the bar over all modules (tb/README.rst).
- Release 1.0's open items below hold for both cells: the SRAMs are empty cells in the GDS,
  figures through them are estimates, and the DRC deck checks one draw of windows per run,
  47 of 234 on `cfr` and 54 of 266 on `cfr_pool8`. Four more draws of each passed on
  release 2.1's layouts (`--seed 2` to `5`), but which windows the five draws reached
  together was not worked out; on release 1.0's layout 13 windows of `cfr`'s die were never
  drawn.
- Two figures of release 2.1 were corrected after its release, on run 23's layouts, which
  are byte-identical to those of runs 21 and 22. The routed loop slack had been timed
  without the extracted wires, because the extraction alone does not reach timing, and
  `make loop-slack-routed` now reads them back from a SPEF. The mean arrivals at the port
  registers had come from a script outside the project that averaged over every register,
  and `make port-arrivals` now reports them with their spread (196.1 ps at SS with a
  deviation of 1.2 ps over 163 registers on `cfr`, 201.2 ps and 5.6 ps on `cfr_pool8`;
  section Clocks of the integration notes). Neither changes a sign-off result, because the
  sign-off's own timing and port budgets were measured on the extracted layouts. Release
  2.0's figures came from the same script and were not measured again.
- No sign-off item of release 2.1 is pending. signoff/pending holds only the items of the
  speed grade below.

## Speed grade `cfr_1228`

`cfr_1228` is `cfr` closed at 1228.8 MHz, eight times a carrier rate of 153.6 Msps, for an
SoC whose channel filters deliver the two carriers at that rate. Its top is `cfr`, its ports,
pins, registers, memories, pool size and function in samples and cycles are `cfr`'s, and it
builds from the same RTL with `make CELL=cfr_1228` on an outline of its own, which came out
as `cfr`'s. The grade meets every target below, and it is **not signed off**: the
sign-off's coverage and mutant checks stay open while the locked clock-gating testbench
fails at its clock, and the grade has no release yet.

![Routed layout of cfr_1228](doc/images/cfr_1228_routed_small.png)

| target | specification | `cfr_1228`, run 28 |
|---|---|---|
| dsp_clk at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 813.80 ps | +6.8 ps setup slack (func); shift +518.2 ps |
| hold at SS and FF, both modes | at least 0 | +9.2 ps at FF |
| clusterer loop setup slack, no exception | at least 0 at SS and FF | +50.1 ps SS, +391.3 ps FF routed; +81.2 ps, +405.1 ps placed |
| dsp_clk insertion delay and skew, SRAM pins included | at most 350 ps, 80 ps | 230.5 ps latest, 27.5 ps skew at SS; 142.8 ps, 17.0 ps at FF |
| carrier latency, the same for every beat | at most 640 cycles | 631 cycles (513.5 ns), spread 0 |
| solver latency, window close to weights | at most 96 cycles (40 by the latency budget) | 36 cycles in the workload |
| pool size; peak interval; their product | 4 to 8; at most 64; at most 256 | 4; 64 cycles; 256 |
| static IR drop per rail, macros at 2.5 and 0.625 mW | at most 3% | 2.08% VDD at the configured alignment, the most of seven alignments in run 30; 1.64% VSS at the one worst for VSS (estimates) |
| SLVT share of cells | at most 35% | 33.5% |
| outline | 1.4:1 at 54% from the grade's first synthesis | 179.712 x 129.600 um, 23,291 um2 (core 21,973 um2), routed utilization 64.5% |
| routing | M1 to M7 for signals | no overflow, no router violation |
| workload power | estimate | 44.86 mW (estimate), against 33.97 mW for `cfr` |
| testbench at the grade's clock | every run passes | the twelve runs pass; **the clock-gating testbench fails** (pass two books no peak after its reset), so coverage and mutants cannot count |

The figures come from run 28 (record runs/r28_mends.rst): the grade's whole sign-off, `make
CELL=cfr_1228 signoff-cell SIGNOFF_FLAGS=--record` on the sources of commit f0677de with
the RTL of commit 4ba378e, which gave SIGNOFF OPEN with 26 checks passed and coverage and
mutants open, and the project's own checks on the same layout. Run 27 (record
runs/r27_head_signoff.rst) had missed setup by 4.5 ps in the solver's complex products on
the RTL before the mends, and measured the IR drop at five bump alignments.

Reached: the review of the grade before design work (design review rows R37 to R45); the
trial of release 2.1's RTL at 813.80 ps and the budget table by unit (run 24); four RTL
changes in the stages that exist, which keep every cycle count that the ports show and serve
all three cells (runs 25 and 26); the outline derived from the grade's first synthesis and
frozen; the floorplan of `cfr`, which the grade's data flow and gaps called for unchanged;
setup at SS met on the mended RTL, with every other check of the sign-off and of the
project's own passing, the routed equivalence among them (run 28); the grade's twelve cases
generated by the model at its clocks; the `--seed 2` and `--seed 3` mutant draws of `cfr`
and `cfr_pool8` on the RTL before the mends, whose survivors got ten new tests in five
cases of all three cells or a written reason (tb/README.rst), and again on the mended RTL
with the same survivors (run 30); the IR drop at all seven bump alignments of the grade's
layout (run 30); and the port register
arrivals and their spread from a committed script for all three cells.

Open for the grade (signoff/pending lists each sign-off item with its reason):
- The locked clock-gating testbench fails at 813.80 ps: after its reset in mid-traffic its
  bursts land where pass one takes every pulse generator as it frees, so pass two books no
  peak, as the specified booking and the model give at that clock (run 27, again in run
  28). The testbench stays as it is; coverage and the mutant draws of the grade cannot
  count while it fails.
- Setup at SS is met by 6.8 ps and hold at FF by 9.2 ps, under the flow's own hold margin
  of 10 ps; the SLVT share is 33.5% against the cap of 35%.
- The grade's outline (die 23,290.7 um2) is not yet among its locked limits, and the grade
  has no release or integration section of its own yet.
- Every power, IR and SRAM-path figure rests on the typical-only SRAM views and is an
  estimate. The SRAM read paths at SS could be slower than the 10% derate allows (design
  review R39).

## Release 2.0

Release 2.0 has two faults that software must avoid, errata E1 and E2 of *Greenstone-CFR
integration notes*, section Errata; release 2.1 corrects them.

Release 2.0 is a full-layer revision of release 1.1. It behaves at every port and register
exactly as release 1.1, except that `CAP[31:24]` reads 0x02, and it draws 27% less power
with a third of the hold repair cells. The outline, the pins, the port budgets and the
supply pins are release 1.x's, so it replaces release 1.x in the SoC without a floorplan
change. Release 2.0 is **signed off**. Its sources are commit 4b1c648, and the records of
its release run are in the commits after it, which change only documents and run records.
From a fresh clone of 4b1c648 and an empty build folder, `make signoff` gave SIGNOFF PASS
in both modes at SS, TT and FF with the locked testbench, every goal of release 2.0 met and
the record check holding all figures to run 14's, and every check of the project's own
passed; `make release` then passed the release bars, and the hand-off views of both modes
passed `make check-handoff` and `make check-models` (run 15, runs/r15_release20_release.rst).
The layout is bit for bit that of run 14, which recorded the figures
(runs/r14_release20.rst).

| target | specification | measured | run |
|---|---|---|---|
| dsp_clk at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1017.25 ps | +26.3 ps setup slack (func); shift +140.0 ps | run 14, whole sign-off |
| hold at SS and FF, both modes | at least 0 | +10.0 ps at FF (func and shift), +17.7 ps at SS | run 14, whole sign-off |
| clusterer loop setup slack, no exception | at least 0 at SS and FF | +263.8 ps SS, +617.0 ps FF routed; +195.6 ps, +589.4 ps placed | run 14, `make loop-slack-routed`, `make loop-slack` |
| dsp_clk insertion delay and skew, SRAM pins included | at most 350 ps, 80 ps | 242.4 ps max, 33.1 ps skew at SS; 151.0 ps, 21.2 ps at FF | run 14, `make check-clock-tree` |
| carrier latency, the same for every beat | at most 640 cycles | 631 cycles, spread 0 | run 14, bench, every run |
| solver latency, window close to weights | at most 96 cycles (40 by the latency budget) | 33 to 36 cycles, 35 in the workload | run 14, bench, SOLVER_WORST |
| pool size; peak interval, pool size times interval | 4 to 8; at most 64, at most 256 | 4; 64 cycles, 256 | run 14, bench |
| static IR drop per rail, bumps every 50 um, worst alignment | at most 3% | 1.58% VDD at the signed-off alignment, 1.28% VSS at the one worst for VSS, at 35.95 mW (estimates) | run 14, whole sign-off and an `ir` run |
| SLVT share of cells | at most 35% | 30.9% | run 14, `make check-slvt` |
| outline | 1.4:1, die at most 23,291 um2 | 179.712 x 129.600 um, 23,291 um2 | run 14, goal `die_area_um2` |
| routing | M1 to M7 for signals | no overflow, no router violation | run 14 |
| workload power (release 2.0 goal) | at most 44.5 mW | 35.95 mW (estimate; release 1.x 49.47 mW) | run 14, goal `power_mw` |
| hold repair cells (release 2.0 goal) | at most 2,600 | 1,884 (release 1.x 5,289) | run 14, `make hold-cells` |
| standard-cell area, routed utilization (release 2.0 goals) | below release 1.0's 12,088 um2, 62.3% | 11,914 um2, 61.5% | run 14, goals `cell_area_um2`, `utilisation_pct` |
| cells (planned about 52,000) | estimate | 75,090 synthesized; 82,811 placed with the tree, repair, port buffers and 864 spare cells, taps and fillers left out | run 14 |

Figures on paths through the SRAMs, and the power and IR figures, rest on the typical-only
SRAM views and are estimates. The table's figures come from run 14, the flow and checks of
commit c05431f on the RTL of commit 4eafdf7, and run 15 gave them again from commit 4b1c648. runs/README.rst lists every run and its
record, and runs/signoff.csv holds the figures that every whole sign-off is held to.

What changed against release 1.1:

- Clock gates stop the five SRAMs in every cycle in which they neither read nor write, and
  1,850 flip-flops of the pool and the clusterers while they hold. The SRAM views drew
  13.9 mW with a free-running clock and draw 2.9 mW now. The changes were reviewed before
  the RTL was written (design review rows R26 to R31).
- Each pass has a placement region on its own side of the core, so the placement follows
  the data flow (picture below).
- The scan chains are ordered by clock leaf after the tree is built, and hold repair uses
  the kit's hold buffer, which gives more than twice the delay of a `BUFx2` per cell.
- The last hold and setup repair runs in a stage of its own (`make eco`) on the routed
  database and routes only what it changed.
- `scripts/hold_cells.py` counts the hold and timing repair cells by class, and
  `scripts/power_classes.py` the power by class.

Closed: the sources with release 1.1's function and twelve bench runs, the review of the
power changes, the gated RTL (the twelve runs match the release 1.1 RTL port for port in
every cycle), a second bench that checks every clock gate against its rule, coverage 99.2%
of lines and 98.0% of branches, mutants 29 of 30 and 20 of 20 with both benches (26 and 18
with the testbench alone, which the release bars count), the four-state check, the equivalence of the routed netlist with the RTL, the flow
with its new stages, the whole sign-off with the release 2.0 goals, the project's own
checks, and the hand-off views of both modes with their checks; the LEF's pins are release
1.0's pin for pin.

Open in release 2.0: timing repair cells rose from 3,469 to 4,142, mostly after the
clusterers' outputs, which cross from the pass regions to the pool, and hold buffers sit on
the bridge's request ahead of its synchronizer. The wire length grew by 9%, partly because
the scan chains follow the clock leaves. IR drop was read at the signed-off bump alignment
only. Two faults were found after the release, errata E1 and E2 below. The open items of
release 1.0 below hold for release 2.0 too. Release 2.1 repairs the repair cells' and the
request's causes and corrects both faults, and the survivors of the `--seed 2` and `--seed
3` mutant draws, where `--seed 3` had caught 25 of 30, were worked out after release 2.0
(tb/README.rst).

Errata: *Greenstone-CFR integration notes*, section Errata ([doc/integration.rst](doc/integration.rst)),
lists every fault of releases 1.0 to 2.0 with its trigger, what the SoC sees, how software
avoids it on a cell whose `CAP[31:24]` reads 0x02 or less, and the release that corrects it.
Release 2.0 stays as released and is rebuilt from a fresh clone of commit 4b1c648 with
`make signoff`.

## Releases 1.0 and 1.1

Release 1.0 was signed off from a fresh clone of commit 7e6d9d6 (run 10), and release 1.1
from a fresh clone of commit ce5c6f7 (run 12). Both are rebuilt from commit ce5c6f7: take a
fresh clone, check out ce5c6f7, link `build/` to an empty folder and run `make signoff`,
which builds release 1.0, signs it off as `cfr`, builds release 1.1 from its routed
database and signs it off as `cfr_eco1`; `make release` then applies the release bars to
both. The figures below are those of that commit.

### Release 1.0

The records of release 1.0's release run, run 10, are in the commit that adds
runs/r10_release.rst, which changes only documents and run records.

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

The hand-off views come from `make handoff` on the routed layout, in build/cfr/handoff/: GDS,
LEF, the netlist, SPEF at SS and FF, the SDC of each mode, and Liberty models of `func` and
`shift` at SS and FF, each written in a session of its own. *Greenstone-CFR integration
notes* describes each view and what the SoC must add.

### Release 1.1

Release 1.1 is a metal-only change of release 1.0. A clearing write to a counter keeps the
events of its own cycle instead of losing them, a write to `SOLVER_WORST` keeps the latency
delivered in its cycle, and `CAP[31:24]` reads the release (0x01). *Greenstone-CFR
interface* lists what release 1.0 does differently. At commit ce5c6f7 the RTL,
model and testbench changes are patches in `eco/` that make applies to a copy, and `make
eco1` builds release 1.1 from release 1.0's routed database by rewiring 73 of the 864
spare cells, with no cell added, moved or resized. Release 2.0 takes the change into its
sources, and the ECO stage is no longer in the tree.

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
views with their checks (`make eco1-handoff`). *Greenstone-CFR integration notes* at
commit ce5c6f7 say which views to take for release 1.1 and list the spares used and left.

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
| `make ci` | the test command: the model's and the case generator's tests, then for every cell side by side the sign-off of lock, design, bench, coverage and mutants (lock, design and bench for `cfr_1228`), the flow through detailed placement with the floorplan, scan-stitch and early sign-off checks, equivalence, and the four-state check with its failing case |
| `make finish` | the whole flow to the routed database, netlist and GDS in build/cfr/finish/, each stage restarted only when its inputs change; `make CELL=cfr_pool8 finish` and `make CELL=cfr_1228 finish` do the same for the derivative and the grade in build/cfr_pool8/ and build/cfr_1228/, and every target below takes `CELL` too |
| `make eco` | the repair on the routed database, the stage between detailed routing and fill |
| `make signoff` | for each cell in turn, the flow to GDS, the whole sign-off held to runs/signoff.csv, then the project's own checks, the hand-off views and the equivalence of the routed netlist; `SIGNOFF_FLAGS=--record` renews the recorded figures in the same run |
| `make signoff-record` | the whole sign-off, writing its figures to runs/signoff.csv; only after a change that moves them |
| `make release` | for each cell in turn, the sign-off command's release bars on the layout that `make signoff` left, then the hand-off views again |
| `make handoff` | the hand-off views of the routed layout, then `make check-handoff` and `make check-models` |
| `make checks` | SLVT share, clock tree, utilization, scan shift and the hold cell count on the routed layout |
| `make hold-cells`, `make power-classes` | the hold repair cells by where their chains end, and the sign-off's power by class |
| `make loop-slack`, `make loop-slack-routed` | the clusterer loop's worst setup slack at SS and FF, placed or routed with the extracted wires |
| `make port-arrivals` | the mean clock arrival at the port registers and its spread, at SS and FF, on the routed layout |
| `make slack-by-unit` | the failing setup endpoints by unit and register, placed or, with `CFR_SLACK_STAGE=finish`, routed |
| `make power-sources` | the IR check's feed points at the signed-off bump alignment |
| `make equivalence-routed` | the equivalence of the routed netlist build/CELL/finish/CELL.v with the RTL |
| `make unit-picture`, `make spare-picture` | the placement by unit and the spare cells |
| `signoff run signoff/CELL.toml` | the whole sign-off of build/CELL/finish/ alone; `-D bumps=FILE` feeds another bump alignment |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model (`--pool-size 8 --out tests/cases/pool8` for the derivative, `--dsp-period-ns 0.8138 --out tests/cases/g1228` for the grade) |

The build folder `build/` can be a link to a cache folder of your choice. `.ci/run` passed
in 2,100 s on 15 cores from a fresh clone of commit 21486b6 with an empty HOME, with the
three cells side by side and nothing else on the machine, 900 s over the aim of 20 minutes.
On that machine commit 3283830 had failed CI twice: each cell's bench run
`clear_datapath`, which takes about 5 minutes alone, found no verdict within the sign-off
command's 10 minutes a run while three cells' simulations shared the cores. CI now gives
each cell's sign-off run a third of the cores (`-j`), and the cells' sign-off
configurations double every time-out (`patience = 2`), which changes no bar. Commit
cc92257 had passed in 1,699 s on another machine (run 29).
For `cfr_1228` it runs lock, design and bench only, and the grade's coverage and mutant
draw run only in `make signoff`, because they cannot count while the clock-gating bench
fails at the grade's clock. With all three cells at full CI it took 1,343 s (commit
e36c540). Most of the time goes to the coverage and mutant checks of `cfr` and
`cfr_pool8`, placement, the early sign-off and equivalence. CI keeps the machine's
environment, which gives the kit's place in `FLOW_HOME` (tools/README.rst).

![Placement by unit](doc/images/cfr_units.png)

The placement of `cfr` in release 2.1 (run 21) follows the data flow. Pass one's input stage,
predictor and delay-line logic fill the west region, pass two's the east region, each
clusterer sits in its box at the pool's edge, and the solver, the pool, the register file
and the bridge share the middle, with the solver around the lag table. The solver also
fills the gap between the kernel RAMs, which the pool filled in release 2.0. The spare
cells are shown in doc/images/cfr_spares.png.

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
| tools/ | everything specific to the installed tools |
