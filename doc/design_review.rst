Greenstone-CFR design review
============================

The plan of Greenstone-CFR, which is its specification with the floorplan and
clocking, was reviewed against the requirements before any design work. Each
finding below was shown with a concrete failing case. The plan was corrected
for every finding except where the table gives the reason for none.

The last column names what covers the finding. Testbench runs are runs of
``tb/cfr_tb.sv`` with the named ``+test`` argument, and all ten pass on the
RTL of run 7. Model unit tests are in ``model/tests``, and run records are in
``runs/``. ``ir``, ``slack`` and ``gatesim`` are checks of the sign-off command
that the whole sign-off run makes.

Rows R16 to R18 were found on the signed-off layout of run 8, when it was held
to what a production hand-off needs, and each was shown with its failing case
in the same way.

Rows R19 to R25 come from a review of the release 1.1 change (counters that
keep the events of the clearing cycle, and the release field in ``CAP``),
given the requirements, the specification and the change alone. The reviewer
worked each case in simulation of the patched register file and timed trial
rewirings of release 1.0's routed layout.

Rows R26 to R31 come from a review of the release 2.0 power changes (gated SRAM
clocks and gated register groups) before their RTL was written, given the
requirements, the specification, the interface and the planned changes. The
reviewer worked the cases on the release 1.1 RTL, the kit's Liberty tables and
the reports of release 1.0's layout. These cases came out without a fault: a
reset or a realignment flush while a gate is closed (the enable takes the
registered reset, and flush edges find ``ce`` low), the first edge after a gate
opens (the latch passes the same edge on which release 1.1 acts), read data
held after an SRAM's clock stops (every reader takes it at the next edge or
two cycles later with no edge between), scan shift and capture through every
gate, and the ``pclk`` paths, which get no gate.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - The NCOs started at reset and stepped once per cycle. Pass two sees a
       sample about 310 cycles after pass one, which moved the phase between
       the two carriers by about 190 degrees, so pass two predicted peaks of
       a composite that is never transmitted. After ``dsp_rst_n`` alone the
       block and the upconverter stayed out of step for good.
     - high
     - The NCO phase belongs to the sample. At a marked sample each carrier's
       phase equals its offset setting, and it steps by the frequency word on
       every composite sample after that. Both passes see the same phase for
       a sample, and the upconverter restarts its NCOs on the marked sample.
     - ``test_both_passes_see_the_same_nco_phase`` in
       ``model/tests/test_top.py``, ``+test=dsp_reset`` (``dsp_rst_n`` alone
       in mid-traffic, new NCO words at the first strobe after it)
   * - R2
     - A free entry was filled before the spacing was checked. One peak over
       threshold on samples 20, 21 and 22 took three entries one sample
       apart, corrected 0.079 of an excess of 0.10 and used three generators.
     - high
     - The spacing check comes first. A sample within eight of an entry
       replaces it only when strictly larger, and is dropped otherwise.
     - ``test_consecutive_samples_take_one_entry`` in
       ``model/tests/test_clusterer.py``, ``+test=clusters`` (a peak over
       threshold on consecutive composites)
   * - R3
     - A peak over threshold on samples 62 to 2 fell into two windows and got
       two pulses, 1.6 times the correction needed and twice the generators.
     - medium
     - An entry of the previous window in its last seven samples blocks new
       samples within eight of it. The flag is prepared a cycle ahead, outside
       the insertion loop.
     - ``test_peak_across_a_window_boundary_gets_one_entry`` in
       ``model/tests/test_clusterer.py``, ``+test=clusters`` (a peak on the
       first sample of a window)
   * - R4
     - The pool dropped single peaks of a cluster that had been solved
       jointly. With one generator free, the kept peak was over-corrected to
       -0.02 and the dropped one grew from 0.10 to 0.122.
     - medium
     - The pool books a cluster at window close, largest peak first, before
       the solver runs. Only booked peaks are solved, so every solved weight
       is applied.
     - ``+test=workload`` (pool kept full, outputs compared with the model),
       ``+test=clusters`` (one free generator),
       ``test_one_free_generator_books_and_solves_the_largest_alone`` in
       ``model/tests/test_booking_solver.py``
   * - R5
     - The strobe switched every unit in the same cycle, although pass two
       works about 47 samples behind pass one. Shares and NCO words could
       also change while the lag table, which is computed from them, stayed
       old.
     - medium
     - The strobe marks a sample, the mark travels with it, and each unit
       switches when the mark reaches it. Shares, NCO words, offsets and
       tables change only with CFR off.
     - ``+test=strobe`` (threshold changes in mid-traffic, a share write with
       CFR on), ``test_settings_switch_at_the_marked_composite`` in
       ``model/tests/test_clusterer.py``
   * - R6
     - Unwritten delay-line words (random in gate-level runs, unknown in
       four-state runs) and interpolator taps without reset were predicted as
       peaks. A pulse ran 15 samples into valid data, and unknown values
       reached control outputs.
     - high
     - Every sample carries a valid bit that reset clears. A sample without
       it enters the predictors as zero and can never qualify.
     - ``scripts/xcheck`` (four-state simulation from unknown SRAM
       contents, no unknown control output after reset), ``+test=dsp_reset``,
       ``gatesim`` from random starts in the whole sign-off run
   * - R7
     - A lag-table write granted two cycles after a disabling strobe met the
       solver's reads for a cluster still in flight, and a kernel write
       changed the taps of a pulse still to come.
     - medium
     - Tables are reached only while the block is idle, sampled in the cycle
       of the SRAM access. A disabling strobe drains the pipeline, and
       ``STATUS.IDLE`` can be read.
     - ``+test=tables`` (accesses right after a disabling strobe with a
       cluster in flight, error responses checked)
   * - R8
     - An upstream restart moved the beat phase from 0 to 3. Every beat was
       then dropped, and the branch sent zeros until the next reset.
     - medium
     - After four consecutive beats at one new phase and none at the old, the
       block realigns, flushes and counts it. The latency is unchanged.
     - ``+test=cadence`` (the phase moves in mid-traffic), ``+test=realign``
       (a realignment at every phase, each cutting a cluster in booking)
   * - R9
     - The predictors need about 116 general 12-bit products per cycle,
       20,000 to 45,000 cells, against 22,000 planned for both. The block
       could land at 55,000 to 85,000 cells, which moves the outline, power
       and clock tree.
     - high
     - The interpolator length is set from its accuracy. Synthesis counted
       80,691 cells with eight generators (run 1) and 75,969 with four (run
       2), 46% over the plan. The specification's size, outline and power are
       derived again from the netlist of run 2, and its clock tree figures are
       those of the routed layout of run 5.
     - records of runs 1 and 2 (cells by unit), the frozen core of 21,973 um2
       in the floorplan settings, record of run 5 (routed clock tree)
   * - R10
     - ``POOL_SIZE`` moves only about 250 cells a generator, so choosing it
       to reach 52,000 cells can halve the throughput for 2% of the area.
     - medium
     - None. The requirements accept 4 to 8 generators after trial synthesis.
       ``POOL_SIZE`` is 4, the setting nearest the planned count, and
       throughput is held by the product of peak interval and pool size, at
       most 256 cycles.
     - records of runs 1 and 2 (``POOL_SIZE`` 8 and 4), ``+test=workload``
       figure ``peak_interval_cycles`` (64, or 256 with four generators)
   * - R11
     - With one feed point per bump on a 50 um pitch the static drop is
       about 2.9% at 1.6 W/mm2, while this block is near 1.8 to 1.9 W/mm2.
       The two kernel RAMs side by side make a spot of 5.7 W/mm2.
     - medium
     - Each bump is a 16 um pad fed on every M9 strap of its rail under it.
       The kernel RAMs stand 21.6 um apart with the pool between them.
     - ``ir`` in the whole sign-off run on run 6 (2.75% on the worst rail at
       49.2 mW, an estimate, because the SRAM views are typical only)
   * - R12
     - The 250 ps of ``pclk`` uncertainty also applies to hold, which needs
       about 1,000 hold buffers at the fast corner that were not budgeted.
     - medium
     - None for the uncertainty, because the requirements give one figure for
       ``pclk``. The bridge keeps the ``pclk`` domain to 86 flip-flops (run
       3). Hold repair added 5,491 buffers in run 5, and the routed layout stays
       at 62.1% utilization.
     - ``slack`` in the whole sign-off run on run 6 (hold +10.0 ps at FF in
       ``func`` and ``shift``)

Second review
-------------

A second review of the plan, again from the requirements and the plan alone,
worked three more cases through it. Each case was then turned into a directed
testbench segment and run on the RTL as it stood, the frozen RTL of runs 3 to
6. R13 and R14 passed there and needed no change. R15 failed, and the fix
moved the RTL freeze to commit 8f19eae (run 7).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R13
     - Settings written after a strobe reach the slot that the strobe marked.
       Pass one's clusterer loads threshold T1 about 60 cycles after the
       strobe. Software then stages T2 for the next slot, which takes effect
       by about cycle 150, while pass two's clusterer loads about 312 cycles
       after pass one's and would take T2, or CFR off, one slot early.
     - high
     - None needed. An accepted strobe copies the staged set into a committed
       set, and every unit loads from the committed copy when the mark
       reaches it. A write performed in the strobe's own cycle is included in
       the copy (*Greenstone-CFR interface*, section Where requests meet).
     - ``+test=tables``, in which writes of T2 and CFR off start 16 cycles
       after a strobe and both passes must keep T1 for 500 samples. On the
       RTL of runs 3 to 6 this segment matched the model, and the run failed
       later in its drain segment (R15's rule). The whole run passes on run 7.
   * - R14
     - Pass two's windows, offset by 32 samples, close 24 and 40 cycles after
       pass one's in turn. A solver that takes one cluster every 32 cycles
       holds every second cluster for 8 cycles, so its weights come 48
       cycles after the close, past the 40 that the pass margin allows.
     - medium
     - None needed. Deliveries of the two passes alternate 29 and 35 cycles
       apart, and the solver is pipelined to start a cluster 20 cycles after
       the previous one, so no cluster waits. The specification now gives
       both figures, and the testbench fails a run whose ``SOLVER_WORST``
       reads above 40 cycles.
     - ``+test=clusters``, in which booked clusters of the two passes come
       29 cycles apart six times and 35 cycles apart three times
       (``SOLVER_WORST`` 33). Passed on the RTL of runs 3 to 6 and of run 7.
   * - R15
     - A threshold change inside a window has no single reading. The
       clusterers took their settings at the first window start after the
       mark, and pass two's windows are offset by 32 composites, so a sample
       between the two window starts was judged with the new threshold in one
       pass and the old one in the other. With the threshold raised from 0.50
       to 0.60 at window sample 40, a 0.65 peak at sample 50 was cut to the
       old 0.50.
     - medium
     - Each clusterer switches ``EN``, ``THR`` and ``LAMBDA`` at the marked
       composite, the same sample in both passes. Each entry keeps one bit
       for whether it came before or after the window's mark, and the solver
       cuts each peak to the threshold it was found with. A cluster takes the
       ``LAMBDA`` of its window's last sample.
     - ``+test=strobe``, with marks at position 40 of a pass one window that
       raise and lower the thresholds. It failed on the RTL of runs 3 to 6 and
       passes on run 7. ``test_raised_threshold_keeps_each_peak_on_its_own_threshold``
       and four more tests in ``model/tests/test_clusterer.py``.
   * - R16
     - The sign-off command's record check never ran. ``make signoff`` called
       it with ``--record``, so every whole run wrote its own figures to
       runs/signoff.csv and reported ``record`` as not applicable. No run had
       shown that the committed figures, and so the README's table, come out
       again from the sources.
     - medium
     - ``make signoff`` compares the run with runs/signoff.csv. Recording is a
       target of its own, ``make signoff-record``, used only after a change
       that moves the figures, and the run record of that change says why
       they moved.
     - Run 9 recorded the figures of the layout with spare cells and the new
       grid (record r09_spares_grid). Run 10 rebuilt the layout from a fresh
       clone and an empty build folder, and ``make signoff`` passed ``record``
       (record r10_release).
   * - R17
     - The layout had no spare cells, so a logic fix after tape-out had
       nothing to rewire in the metal layers, and the next change to the block
       would need a new placement and every mask.
     - medium
     - A flow stage after the scan stitch places 64 groups of spare gates (NAND,
       NOR, inverter, AOI, OAI, AO22 as a multiplexer, buffer), each with its
       own tie cell, and 32 scan flip-flops on ``dsp_clk``, 864 cells in all,
       shared out over the core by its placed logic (specification, section
       Spare cells). Their inputs are tied low and their outputs open.
     - Run 9, in which sign-off's structure, equivalence and netlist checks
       pass with the spares in place, and ``doc/images/cfr_spares.png``.
   * - R18
     - The static drop of 2.75% on VDD was computed with the SoC's bump grid at
       one offset from the block. The eight instances sit at different offsets,
       and with the VDD bumps farthest from the SRAM in the south-west corner
       (six VDD bumps on the die) the grid of run 8 dropped 4.75% on VDD, and
       4.82% on VSS at the matching VSS alignment, against 3%.
     - high
     - The M8 and M9 straps are twice as dense (each rail every 5.4 um), and
       each SRAM has a grid of its own on M5 to M7, because the SRAMs draw
       their current from the middle of their M4 straps. The block is signed off
       at the worst alignment (specification, section Bump alignment).
     - ``ir`` at seven alignments on run 9, each in a run of its own: 2.36% at
       the worst. The whole sign-off of runs 9 and 10 feeds the grid at that
       alignment.
   * - R19
     - Every run of release 1.0's testbench fails on release 1.1 at its first
       ``CAP`` read (expected 0x00200C04, read 0x01200C04), and so does any
       driver that compares the whole ``CAP`` word.
     - high
     - The testbench change is a patch in ``eco/`` that expects 0x01200C04,
       and the interface tells software to decode ``CAP`` by its fields. A
       release 1.0 driver that compares the whole word can't be mended by the
       block.
     - the ten runs of the release 1.1 bench in ``signoff run
       signoff/cfr_eco1.toml``, in CI and in the whole sign-off
   * - R20
     - A read and then a clearing write still lose the events between the two
       transfers, 47 or 48 ``dsp_clk`` cycles with back-to-back transfers
       (9,408 of 23,598 events over 199 pairs, against 9,607 in release 1.0),
       so the change does not give software a lossless count.
     - medium
     - The interface says what the change does (no event is lost at the clear
       itself) and how to count without loss: leave the counter running and
       take differences of successive reads until it stops at 0xFFFF. A clear-on-read or
       snapshot register needs more state than the spares hold and is left to
       a full-mask release.
     - none in the bench. The figures come from the review's simulation of
       the bridge and register file.
   * - R21
     - The release 1.0 bench cannot see the change. Its cases keep counter
       accesses clear of events, so none of its seven clearing writes meets an
       event, and a copy of release 1.1 with the old clear still passes every
       run.
     - medium
     - The release 1.1 bench adds runs that place clearing writes on cycles
       with one and several events of each counter and with a solver delivery,
       and reads ``CAP`` after each reset.
     - runs ``clear_datapath`` and ``clear_input`` of the release 1.1 bench.
       The frozen RTL fails all twelve runs, and each copy of release 1.1 with
       one part of release 1.0 put back fails a new run (the patched
       ``tb/README.rst`` lists them).
   * - R22
     - Timed trial rewirings of release 1.0 showed that the change closes only
       with a placed choice of spares. One ``AO22x1`` a bit from the nearest
       free group failed setup at SS by 104.3 ps on ``count_sat[2]``, because
       a ``SDFHx1`` flag output drove a 44 um branch.
     - medium
     - The ECO plan puts each gate next to its register, places shared gates
       amid what they connect, and taps far branches on weak drivers through
       a spare buffer next to the driver (specification, section Release 1.1).
       The first routed ECO without buffers missed setup on ``count_sat[2]``
       by 58.6 ps, the same cause.
     - the ECO's routed timing and ``slack`` of ``cfr_eco1`` (run 11)
   * - R23
     - The change left *Greenstone-CFR interface* wrong in four places: the
       ``CAP`` fields, ``CAP`` after reset, what a clearing write does, and the
       row of the table of cases for an event at a clear.
     - low
     - The interface describes release 1.1 and lists release 1.0's behaviour
       in one table at its end, with a new row for an event against a clearing
       write still crossing the bridge.
     - the release 1.1 bench, whose cases are generated from the patched model
   * - R24
     - "The solver latency delivered in that cycle" is ambiguous, because the
       interface uses delivery for a clusterer handing a cluster to the solver.
     - low
     - The interface says the latency of the cluster whose last weight is
       written in the clearing cycle, or 0 if there is none.
     - the ``SOLVER_WORST`` cases of the release 1.1 bench
   * - R25
     - The bench's case model takes a byte-offset address (0x041) as an error,
       while the interface and the RTL take it as the word's register, so a
       clearing write at a byte offset would be mispredicted. No case used one.
     - low
     - The release 1.1 case generator takes a byte-offset address as its word,
       and ``clear_input`` reads ``CNT_CADENCE`` at 0x04E and clears it at
       0x04D. Release 1.0's bench keeps the old rule, because it is frozen.
     - run ``clear_input``. A copy whose decode refuses byte offsets fails it
       at the read of 0x04E.
   * - R26
     - The SRAM gate was planned as the wrapper's ``ICGx1``, which would drive
       the macro's 25 fF clock pin with no buffer after it. Its output
       transition is 357 to 399 ps at SS and 220 to 246 ps at TT, against the
       macro's 227 ps limit and the 60 ps that ``clocks`` allows at TT.
     - high
     - ``cfr_clock_gate`` takes a parameter that selects ``ICGx8DC`` for a gate
       that drives an SRAM clock pin (55 ps transition and 45 ps delay at SS,
       34 ps and 31 ps at TT).
     - ``electrical`` and ``clocks`` of the whole sign-off (run 13)
   * - R27
     - Hung on the leaf that clocked its SRAM in release 1.x, an ``ICGx1`` puts
       the macro pin 30 to 82 ps late, so ``u_lag`` to ``u_solver.row_sum``
       (+60 ps at SS) could fail and hold into the macro inputs would need
       more delay. No single tree net matches both corners with that cell.
     - high
     - With the strong gate, the clock tree script hangs each SRAM gate on the
       tree net, within 30 um, whose arrival plus the gate's delay comes
       nearest to the leaf's arrival at SS and FF, lateness counting double
       (specification, section Clock tree).
     - the clock tree stage's report of each SRAM pin; ``check-clock-tree``
       and ``slack`` (run 13)
   * - R28
     - The clock tree script moved every clock gate to the middle of its
       sinks' outlines, which for an SRAM gate is the macro's middle, 13 to
       27 um from its clock pin, and then took the macro's own clock pin off
       the tree, which would leave the gate's net with no leaf to join.
     - medium
     - A gate that clocks an SRAM goes beside the macro's clock pin, and the
       gate's clock input, not the macro pin, is taken off the tree and hung
       back after it.
     - the clock tree stage's log, one line for each SRAM gate (run 13)
   * - R29
     - A gate on the clusterer's table entries would move the end of the
       insertion loop to the gate's enable pin, which the loop report does not
       time, so the report would lose the write decision.
     - medium
     - No gate is put on the table. The entries stay free-running, and the
       only clusterer gate loads the delivered settings at window close, ahead
       of the loop.
     - ``loop-slack`` and ``loop-slack-routed`` (run 13)
   * - R30
     - Gating every entry field on a write to that entry would also gate the
       pairwise order bits, which change when the other entry is written. A
       full table with 100, 200, 300 and 400 that takes 500 in place of the
       first entry then keeps the old order, and a later 250 is dropped where
       release 1.1 keeps it.
     - medium
     - As R29, no table field is gated.
     - runs ``clusters`` and ``workload``, which match the release 1.1 RTL
       port for port in every cycle
   * - R31
     - Gating the kernel word on the read's own valid loads the word one edge
       early, when the stopped SRAM still holds the previous slot's word, so
       each tap would be multiplied by the word of the tap before it.
     - low
     - Each register of the kernel pipeline loads on the valid of the stage
       that feeds it (kernel word and weights on ``kernel_valid``, tap products
       on ``stage_valid[0]``, rounded contributions on ``stage_valid[1]``), and
       an assertion in ``u_pool`` checks the kernel word against the SRAM's
       output one cycle later.
     - runs ``workload`` and ``pass_two``; a copy that gates on the read's
       valid fails the assertion and the workload run


Review of the derivative
------------------------

Rows R32 to R36 come from a review of the derivative ``cfr_pool8`` (eight
pulse generators) before its design work, given the requirements, the
specification, the interface and the planned changes. The reviewer worked the
cases on release 2.0's RTL and model, the kit's Liberty tables and release
2.0's run records. These cases came out without a fault: eight pulses in flight
(generator g reads both kernel RAMs at sample phase g, and generator 7's sum
lands at phase 3, one cycle before the subtraction), a peak booked in the cycle
its generator frees (the second descriptor takes it, and the booking lead of at
least three slots keeps the pulses apart), the correction sum of eight taps at
full scale (8 x 131,071 fits the 21-bit sum exactly), the booking search over
eight generators (24 logic levels against 20 for four), the solver's rate (a
cluster every 20 cycles against deliveries 29 and 35 cycles apart), the
draining bound and the fixed latency, which do not depend on the pool size, the
register widths (``CAP[3:0]`` holds 8, generator numbers take 3 bits), and the
outline, whose carrier pins take 55.3 um of the 133.92 um edges.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R32
     - After a disabling strobe, ``STATUS.IDLE`` rose in the cycle of the
       pool's last kernel read, because a generator's last read comes one
       cycle after it goes inactive and the pool's busy flag left the read
       out. A kernel write granted in that cycle (a driver that retries a
       rejected write lands there about once in 47 tries) took the kernel
       RAM from the last tap and corrupted one output sample. Both cells
       share the fault.
     - medium
     - The pool counts its kernel read as activity, so ``STATUS.IDLE`` rises
       one cycle after the last read. The draining bound of 94 samples is
       unchanged.
     - pool unit testbench, which checks that the pool is busy in every
       cycle that reads a kernel RAM; on the RTL without the fix all four of
       its runs fail (21 misses, each a pulse's last read)
   * - R33
     - The bump alignment at which the block is signed off (a VDD bump at
       +7.6, -23.0 um from the die centre) was derived for ``cfr``'s die. On
       the derivative's die of 185.76 x 133.92 um it puts 12 VDD bumps on the
       die, the nearest 21.5 um from ``u_dl1``, one of the mildest
       alignments.
     - medium
     - The alignments are searched again on the derivative's die, on a grid
       of 0.5 um, for the one that leaves each corner SRAM, kernel RAM and
       the lag table farthest from a bump of each rail. The derivative is
       signed off at the worst on its layout: a VDD bump at +5.5, -25.0 um
       for release 2.1 (6 VDD bumps, the nearest 47.7 um from ``u_dl1``), and
       its mirror at -5.0, -25.0 um on the mended RTL's layout.
     - ``ir`` of the derivative's whole sign-off, and ``ir`` runs at the
       other alignments
   * - R34
     - The planned figures of the clock gating (28 register gates over
       1,850 flip-flops, 94 clock gates) are ``cfr``'s. With eight
       generators the generate loops give 16 more descriptor gates.
     - low
     - The derivative's figures are stated from its own netlist: 44
       register gates over 2,586 flip-flops, 110 clock gates with the five
       SRAM gates.
     - synthesis of the derivative (110 clock gate cells); the clock gating
       bench on ``cfr_pool8``, which judges every gate
   * - R35
     - The plan named no verification collateral for the derivative. Every
       testbench instantiated ``cfr``, whose ``POOL_SIZE`` is 4, the cases
       recorded a pool of 4 in their headers, and the ``clear_datapath``
       case could not be generated for eight generators, which book both
       of pass two's peaks where four drop one.
     - medium
     - Each testbench takes the derivative under a define, the derivative
       has its own cases in ``tests/cases/pool8``, and the ``clear_datapath``
       case finds its dropping regime with eight generators too.
     - all twelve testbench runs on the derivative's RTL and netlists
   * - R36
     - The derivative's top holds ``cfr`` as ``u_cfr``, so every instance
       name starts with ``u_cfr.``. The floorplan's region queries then
       matched nothing and placed both pass regions empty without an error,
       the floorplan check skipped every macro rule, and the power report
       put every cell in one unit.
     - medium
     - Every script that finds instances by name takes the cell's prefix
       from its settings. The floorplan stops when a region gets no member,
       and the floorplan check fails on a missing macro.
     - floorplan of the derivative, which prints each region's members; a
       floorplan run with a wrong prefix stops

Review of the speed grade
-------------------------

Rows R37 to R45 come from a review of the speed grade ``cfr_1228`` (``cfr`` at
1228.8 MHz) before its RTL work, given the requirements, the specification,
the interface and the planned grade. The reviewer worked the cases on release
2.1's RTL and run records and on the grade's trial (run 24). These cases came
out without a fault: the clusterers' loop, which reads +65.9 ps at SS and
+428.4 ps at FF on the trial's placement instead of the -63 ps that a scaling
of ``cfr``'s placed slack foretold; the solver's rate (a cluster every 20
cycles against deliveries 29 and 35 cycles apart); the carrier latency of 631
of 640 cycles; the bridge's bounded crossings (+507 ps against the bound of
813.8 ps); the port budgets, which no placed path fails; and the IR drop,
about 1.9% when ``cfr``'s 1.54% is scaled by the clock.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R37
     - The trial's netlist is 28.4% SLVT after synthesis and 32.4% after
       placement with 1,076 endpoints failing. On ``cfr`` the steps from
       placement to routing added 2,707 SLVT cells, which would take the
       grade to 34.9% before its failing paths are repaired, so a cure by the
       flow alone spends the 35% cap.
     - high
     - The long paths are cured in the RTL (rows R38 and R40) rather than by
       threshold swaps, and the SLVT share is reported at placement and on
       the routed netlist.
     - the SLVT check on the grade's placed and routed netlists
   * - R38
     - The solver's products (the complex MAC's three products and the
       diagonal products, each with its carry-propagate addition) take about
       850 ps at SS in one stage, against about 700 ps of logic at 813.80 ps.
       Moving logic between the existing stages shares the deficit but cannot
       remove it, and a second product stage would move ``SOLVER_WORST`` from
       35 to 40 cycles, which every case reads.
     - high
     - The products are registered in carry-save form, as recoded rows
       reduced by a tree, and their carry-propagate addition merges with the
       adder of the stage that reads them, so the solver keeps its 35 cycles.
     - the solver's unit testbench (four seeds), every testbench run of the
       three cells, placed timing of the grade
   * - R39
     - The SRAM views are typical only. The kit's own cells are 1.43 to 1.47
       times slower at SS than at TT, so an SRAM that scales the same way
       would read about 75 to 80 ps later than the 10% derate allows, and the
       lag table's read path into the solver failed by 75.8 ps with the derate
       in the trial.
     - high
     - Not changed, because the kit has no slow view of its SRAMs: the 10%
       derate stands, every figure on an SRAM path is an estimate, and the
       solver's row sum after the lag read is shortened to one three-input
       sum in the same stage.
     - the grade's whole sign-off, with the SRAM paths reported in its run
       record as estimates
   * - R40
     - A stage added to the pool's tap products would put generator 7's
       product of ``cfr_pool8`` into the sum that is cleared at ``ph`` = 4, so
       the derivative would lose one tap in eight in every slot with eight
       pulses.
     - medium
     - No stage is added. The tap products stop at a sum and a carry whose
       addition joins the rounding stage, and the pool's schedule is
       unchanged.
     - the pool's unit testbench with a test of the tap products, every
       testbench run of ``cfr_pool8``
   * - R41
     - The grade has the top ``cfr``, so every RTL change for it is a change
       of the released cells ``cfr`` and ``cfr_pool8``, whose records hold
       their figures within 2%.
     - medium
     - Every change keeps the cycle counts that the ports show, both cells
       are signed off again on the same RTL, and a figure that moves is
       recorded anew with its cause.
     - the whole sign-offs of ``cfr`` and ``cfr_pool8`` at the head with the
       record check
   * - R42
     - The crossings took their bound from the mode's ``dsp_clk`` period,
       which is 10 ns in shift, so the shift bound of ``cfr`` and
       ``cfr_pool8`` would have moved from 1,017.25 ps to 10 ns and the
       recorded sum of bounds from 9.017 to 19.017 ns.
     - medium
     - Each cell's constraints set its functional period, which bounds the
       crossings in both modes: 1,017.25 ps for ``cfr`` and ``cfr_pool8``,
       813.80 ps for the grade, with a shift file of its own.
     - the record check of both cells' whole sign-offs
   * - R43
     - The grade joined the cells of ``make ci`` before its cases existed, so
       its bench could not run, and a third cell side by side may take CI
       past its 20-minute aim.
     - medium
     - The grade's twelve cases are generated by the model at its clocks
       (``tests/cases/g1228``), and CI is timed with the three cells.
     - CI from a fresh clone, timed
   * - R44
     - The grade's core area was left empty, so a later netlist would resize
       its outline (86 um2 more cell area gives 59 row groups and a die of
       182.576 x 131.760 um), and its bump feed points came from ``cfr``'s
       die.
     - low
     - The core area is frozen at 21,973 um2 from the grade's first
       synthesis, and the feed points are generated from the grade's own
       layout.
     - the floorplan check and the IR analysis of the grade
   * - R45
     - The interface gives ``cfr``'s figures that depend on the clock: the
       clock itself, the latency limit of 651 ns (520.8 ns at the grade), the
       47 or 48 cycles between a read and a clearing write, and the 133 us in
       which ``CNT_SAT`` can reach 0xFFFF.
     - low
     - The interface's table of cells gives the grade's figures.
     - the grade's cases generated at 813.80 ps (``strobe``,
       ``clear_datapath``, ``clear_input``)
