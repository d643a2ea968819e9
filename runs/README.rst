Runs
====

Each row is one run of the flow on the full design, from synthesis to the stage it
reached. Setup figures are at SS with 5% OCV and the clock uncertainty, under ideal
clocks until the clock tree is built; figures on paths through the SRAMs rest on their
typical-only views and are estimates. A run that decided something has its own record.

=====  ==========  ===================  =========  ============  =========  ========  =====  ============  ==================
Run    RTL         Stage reached        WNS (ps)   TNS (ps)      Hold (ps)  Overflow  DRC    Area (um2)    Record
=====  ==========  ===================  =========  ============  =========  ========  =====  ============  ==================
1      pool not    detailed placement   +13.5      0             -222.7     0.099     n/a    13,859        r01_first_placement
       committed
2      3e2b3a1     detailed placement   +12.4      0             -222.7     0.100     n/a    13,044        r02_pool_four
3      dd7d859     GDS, not signed off  +16.8      0             +9.9       0         0      13,571        r03_first_route
5      dd7d859     GDS, not signed off  +29.9      0             +8.8       0         0      13,645        r05_scan_crossings
6      dd7d859     GDS, SIGNOFF PASS    +17.6      0             +10.1      0         0      13,628        r06_signoff
7      8f19eae     GDS, SIGNOFF PASS    +15.4      0             +9.9       0         0      13,544        r07_second_review
8      8f19eae     GDS, SIGNOFF PASS    +15.4      0             +9.9       0         0      13,544        r08_rebuild
9      8f19eae     GDS, SIGNOFF PASS    +19.0      0             +9.4       0         0      13,687        r09_spares_grid
10     8f19eae     GDS, SIGNOFF PASS    +19.0      0             +9.4       0         0      13,687        r10_release
11     8f19eae     ECO GDS, SIGNOFF     +19.0      0             +9.4       0         0      13,687        r11_eco1
       and         PASS (cfr_eco1)
       rtl.patch
12     8f19eae     GDS and ECO GDS,     +19.0      0             +9.4       0         0      13,687        r12_release11
       and         SIGNOFF PASS (cfr
       rtl.patch   and cfr_eco1)
13     trials of   GDS, not signed off  +17.1      0             +10.2      0         0      13,513        r13_release20_trials
       release
       2.0
14     4eafdf7     GDS, SIGNOFF PASS    +17.1      0             +10.2      0         0      13,513        r14_release20
15     4eafdf7     GDS, SIGNOFF PASS    +17.1      0             +10.2      0         0      13,513        r15_release20_release
16     77280af     cfr_pool8: GDS, not  +18.6      0             +9.9       0         0      14,180        r16_pool8_first_pass
                   signed off
17     fea851c     cfr_pool8: GDS,      +21.6      0             +9.4       0         0      14,178        r17_pool8_signoff
                   SIGNOFF FAIL
                   (record only)
18     da2a1ee     cfr_pool8: GDS,      +25.8      0             +10.0      0         0      14,238        r18_pool8_full_pass
                   SIGNOFF PASS
19     da2a1ee     GDS, SIGNOFF PASS    +16.5      0             +9.6       0         0      13,524        r19_cfr_head
20     da2a1ee     GDS, SIGNOFF PASS    +16.5      0             +9.6       0         0      13,524        r20_rebuild
                   (both cells, as      +25.8      0             +10.0      0         0      14,238
                   runs 19 and 18)
21     3c8cb6f     GDS, SIGNOFF PASS    +13.7      0             +10.2      0         0      13,439        r21_release21
22     3c8cb6f     cfr_pool8: GDS,      +23.6      0             +9.9       0         0      14,222        r21_release21
                   SIGNOFF PASS
23     3c8cb6f     GDS, SIGNOFF PASS,   +13.7      0             +10.2      0         0      13,439        r23_release21_release
                   release bars (both   +23.6      0             +9.9       0         0      14,222
                   cells, as runs 21
                   and 22)
24     3c8cb6f     cfr_1228: detailed   -110.3     -58,278       n/a        n/a       n/a    13,516        r24_grade_trial
                   placement
25     88baffa     cfr_1228: GDS, not   -46.6      -16,391       +7.9       0         0      14,148        r25_grade_rtl
                   signed off
26     829acdd     cfr_1228: GDS, not   -8.0       -72           +8.3       0         0      14,083        r26_grade_full_pass
                   signed off
27     829acdd     GDS, SIGNOFF PASS    +32.0      0             +9.9       0         0      13,433        r27_head_signoff
                   cfr_pool8: GDS,      +28.3      0             +9.7       0         0      13,967
                   SIGNOFF PASS
                   cfr_1228: GDS,       -4.5       -11           +8.2       0         0      14,083
                   SIGNOFF FAIL
28     4ba378e     GDS, SIGNOFF PASS    +31.9      0             +9.6       0         0      13,303        r28_mends
                   cfr_pool8: GDS,      +27.9      0             +9.3       0         0      14,009
                   SIGNOFF PASS
                   cfr_1228: GDS,       +6.8       0             +9.2       0         0      14,178
                   SIGNOFF OPEN
29     4ba378e     GDS, SIGNOFF PASS    +31.9      0             +9.6       0         0      13,303        r29_reproduce
                   cfr_pool8: GDS,      +27.9      0             +9.3       0         0      14,009
                   SIGNOFF PASS
                   cfr_1228: GDS,       +6.8       0             +9.2       0         0      14,178
                   SIGNOFF OPEN
30     4ba378e     all three: GDS, no   n/a        n/a           n/a        n/a       n/a    n/a           r30_measures
                   whole sign-off
31     4ba378e     cfr_pool8: GDS,      +27.9      0             +9.3       0         0      14,009        r31_pool8_alignment
                   SIGNOFF PASS
=====  ==========  ===================  =========  ============  =========  ========  =====  ============  ==================

Runs 1 and 2 report hold before the clock tree, which repairs it. From run 3 on, hold is
the worst over both modes at SS and FF on the routed, extracted layout, overflow is that
of the last global route and DRC is the router's violation count. Sign-off's DRC is
listed in the record once it has run. Area is the standard-cell area at the last stage
reached, macros and fillers excluded.

Run 4 ran no stage of the flow and has no row. It proved the placed netlist of run 3
equivalent to the RTL in 401 s, from a reset of both domains, and its record is
r04_equivalence.

Run 6 is run 5 with every port buffered. Its row gives the flow's own figures. The whole
sign-off on it (record r06_signoff) read +28.6 ps of setup at SS and +10.0 ps of hold at FF
on its own extraction, and passed every check.

Run 7 takes the RTL of the second review (commit 8f19eae) through the unchanged flow.
``make signoff`` on it (record r07_second_review) read +24.9 ps of setup at SS and +9.7 ps
of hold at FF, and passed every check.

Run 8 rebuilt the layout from commit 4c85e09 into an empty build folder and got every
figure of run 7 again. ``make signoff`` on it, now with the ten-run testbench, passed
every check with the same figures (record r08_rebuild). runs/signoff.csv holds that
run's recorded figures.

Run 9 adds the spare cells and the grid that meets the IR limit at every bump alignment
(commit cb0aba4). ``make signoff-record`` on it (record r09_spares_grid) read
+27.3 ps of setup at SS and +6.3 ps of hold at FF, passed every check, and wrote
its figures to runs/signoff.csv, which later whole runs are held to.

Run 10 is the release run of release 1.0: a fresh clone of commit 7e6d9d6 with an empty
build folder gave run 9's layout again, and ``make signoff`` passed every check with the
record check holding all 19 figures to run 9's. ``make release`` then applied the release
bars to the same layout (record r10_release).

Run 11 is release 1.1: the ECO of ``eco/`` on run 9's routed database, with the RTL
patched by ``eco/rtl.patch``. Its row gives the flow's own figures after the ECO, which
used 73 spare cells and moved no cell. ``make eco1-signoff-record`` on it (record
r11_eco1) read +27.3 ps of setup at SS and +6.7 ps of hold at FF, passed every check of
``cfr_eco1``, and wrote its figures to runs/signoff.csv under that name.

Run 12 is the release run of release 1.1: a fresh clone of commit ce5c6f7 with an empty
build folder gave the layouts of runs 9 and 11 again, bit for bit, and ``make signoff``
passed every check of ``cfr`` and ``cfr_eco1``, each held to its recorded figures. ``make
release`` then applied the release bars to both layouts (record r12_release11).

The routed netlists of runs 6, 8 and 9 (``build/finish/cfr.v``) were also proved
equivalent to the RTL by ``make equivalence EQ_NETLIST=build/finish/cfr.v``, in 364 s,
389 s and 341 s from a reset of both domains, with the same settings as run 4 (excerpts
in tools/logs/).

Run 13 is a set of trial layouts of release 2.0 in build folders of their own,
which decided the pass regions, the scan order and the place of the SRAM clock
gates; its row gives the last trial. Run 14 built the same commit in the
project's build folder and gave the same layout bit for bit. ``make
signoff-record`` on it (record r14_release20) read +26.3 ps of setup at SS,
+10.0 ps of hold at FF and 35.95 mW of workload power, passed every check and
every goal of release 2.0, and wrote its figures to runs/signoff.csv under
``cfr`` in place of release 1.0's. Release 1.0's recorded figures stay in the
file at commit 0a773c4 and in record r10_release.

Run 15 is the release run of release 2.0: a fresh clone of commit 4b1c648 with an
empty build folder gave run 14's layout again, bit for bit, and ``make signoff``
passed every check with the record check holding all 21 figures to run 14's.
``make release`` then applied the release bars to the same layout (record
r15_release20_release).

Runs 16 to 18 build the derivative ``cfr_pool8`` (eight pulse generators) in
build/cfr_pool8. Run 16 derived its outline from its first synthesis and took it
to GDS (record r16_pool8_first_pass). Run 17 added the correction of design
review R32 and the clusterers' boxes, and its whole sign-off failed only the
record check, since the derivative had no recorded figures yet (record
r17_pool8_signoff). Run 18 is the frozen RTL with the capture registers' square
and the copied crossing paths: ``make CELL=cfr_pool8 signoff-record`` on it read
+32.7 ps of setup at SS, +9.7 ps of hold at FF and 37.74 mW, passed every check,
and wrote its figures to runs/signoff.csv under ``cfr_pool8`` (record
r18_pool8_full_pass).

Run 19 builds ``cfr`` from the same sources as run 18 and signs it off again,
because the two RTL corrections and the three flow changes after release 2.0 move
its layout (record r19_cfr_head). ``make signoff-record`` on it read +27.7 ps of
setup at SS, +9.2 ps of hold at FF and 35.56 mW, passed every check and every goal of
release 2.0, and wrote its figures to runs/signoff.csv under ``cfr`` in place of run
14's. Release 2.0's recorded figures stay in the file at its release commit 4b1c648.

Run 20 is a fresh clone of commit e4dc7c6 with an empty build folder: ``make
signoff`` rebuilt both cells bit for bit as runs 19 and 18, and both whole sign-offs
passed with the record check holding all 21 figures of each cell to the recorded ones,
as did every check of the project's own and both cells' hand-off checks (record
r20_rebuild).

Runs 21 and 22 are release 2.1's record runs of ``cfr`` and ``cfr_pool8``, on the
RTL of commit 3c8cb6f (``CAP[31:24]`` at 0x03) and a clock tree stage that lands
each SRAM's clock pin among its registers and copies every gate of each clock
crossing (record r21_release21). ``make signoff-record`` read +18.9 ps of setup at
SS, +10.0 ps of hold at FF and 35.42 mW for ``cfr``, and ``make CELL=cfr_pool8
signoff-record`` +33.8 ps, +9.5 ps and 37.54 mW for ``cfr_pool8``, whose locked
outline goal passed. Both passed every check and wrote their figures to
runs/signoff.csv, and the skew at SS fell to 25.0 ps and 32.2 ps.

Run 23 is the release run of release 2.1: a fresh clone of commit 27c9f57 with an empty
build folder, where ``make signoff`` passed every check of both cells with the record
check holding all 21 figures of each to runs 21 and 22, and ``make release`` then passed
the release bars and the hand-off checks of both. A second build of both cells from the
head gave the same routed DEFs and netlists byte for byte (record r23_release21_release).

Run 24 is the trial of release 2.1's RTL as the speed grade ``cfr_1228``, at 813.80 ps
through detailed placement (record r24_grade_trial). Synthesis took the clock as out of
reach, placement read -110.3 ps and 1,076 failing endpoints in the predictors, the
solver and the pool, and the clusterers' loop kept +65.9 ps at SS. Its synthesis
sized the grade's outline, which came out as that of ``cfr``.

Run 25 takes the RTL changes of the predictors, the solver and the pool that run 24
called for, each in the stages that exist, to a first layout of ``cfr_1228`` (record
r25_grade_rtl). Placement met the slack aim only by swapping cells to SLVT, 39.4%
against the cap of 35%, so the grade bounds the leakage of a resized cell from the
detailed placement on. The flow then ran to GDS with -32.3 ps placed and -46.6 ps
routed at 30.1% SLVT, and the router left no violation.

Run 26 is the grade's first full pass on the RTL frozen at commit 829acdd, whose
predictors drive their engine rows from exclusive Booth selects (record
r26_grade_full_pass). Placement read -0.2 ps at 30.6% SLVT cells, and the layout
routed with no violation to -8.0 ps at SS after the routed repair, with +8.3 ps of
hold at FF.

Run 27 signs off all three cells on the frozen RTL with ``make signoff
SIGNOFF_FLAGS=--record``, which renewed the recorded figures of each (record
r27_head_signoff). ``cfr`` and ``cfr_pool8`` gave SIGNOFF PASS with every goal and every
check of the project's own, at +32.0 ps and +28.3 ps of setup at SS. ``cfr_1228`` failed
on setup at SS by 4.5 ps in the solver's complex products, and on coverage and mutants,
whose locked clock-gating testbench fails at 813.80 ps; signoff/pending lists the three.

Run 28 lays out all three cells again from an empty build folder on the RTL of commit
4ba378e, which mends three faults of release 2.1 that each has a failing test, and signs
each off whole with the recorded figures renewed (record r28_mends). ``cfr`` and
``cfr_pool8`` gave SIGNOFF PASS with every goal and every check of the project's own. The
grade met setup at SS for the first time (+6.8 ps) but failed electrical on its scan enable
tree, which sizing had shrunk because both modes hold ``scan_en`` constant; the routed
repair now sizes that tree, which changes nothing in the other two cells, and the grade's
rebuilt layout passed every check but coverage and mutants, which the clock-gating
testbench holds open (SIGNOFF OPEN).

Run 29 rebuilds commit cc92257 from a fresh clone and an empty build folder on a new
machine and signs the cells off whole without renewing the recorded figures (record
r29_reproduce). ``cfr`` and ``cfr_pool8`` gave SIGNOFF PASS with every check of the
project's own, and sign-off's record check found every figure equal to run 28's.
The grade gave SIGNOFF OPEN with only coverage and mutants open and its recorded figures
equal too. ``.ci/run`` took 1,699 s on this machine, over the 20-minute aim.

Run 30 rebuilds the three cells at commit 6e22d93 (the RTL and flow of run 28) and
measures what run 28 left to earlier layouts, with sign-off runs of single checks only
(record r30_measures): the mutant draws with ``--seed 2`` and ``--seed 3`` of ``cfr``
and ``cfr_pool8``, which leave the survivors that the testbench notes list; the power by
class, whose totals equal run 28's; and the IR drop at each cell's seven bump
alignments, all within the limit. In ``cfr`` and the grade the signed-off alignment
reads the most; in ``cfr_pool8`` its mirror reads 0.005 points more, so the derivative's
configuration moves to the mirror. The table gives no timing for run 30, because it ran
no timing check of the sign-off; its routed repair stage ended at the slack of run 28.

Run 31 signs ``cfr_pool8`` off whole at the alignment that run 30 found to read the most
on its layout (record r31_pool8_alignment): SIGNOFF PASS with every check of the
project's own, 1.419% of VDD, and the recorded figures equal to run 28's.
