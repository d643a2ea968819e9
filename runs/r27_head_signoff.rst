Run 27: whole sign-off of the three cells on the frozen RTL
=============================================================

Run 27 is ``make signoff SIGNOFF_FLAGS=--record`` on the RTL frozen at commit
829acdd, with the sources of commit ad9f256: ``cfr`` and ``cfr_pool8`` against
their locked limits at 1017.25 ps, and the grade ``cfr_1228`` against its own at
813.80 ps, each followed by the project's own checks, the hand-off views and the
routed equivalence. It renewed the recorded figures of all three cells in
runs/signoff.csv, because the RTL changes for the grade move the figures of
``cfr`` and ``cfr_pool8``. Every figure through the SRAMs, and every power and IR
figure, rests on the typical-only SRAM views and is an estimate.

``cfr`` and ``cfr_pool8``
-------------------------

``cfr`` gave SIGNOFF PASS with every goal of release 2.0 met, and every check of
the project's own passed. The same RTL that closes the grade gives ``cfr`` more
slack and less power than release 2.1, because the predictors' exclusive Booth
selects take 105 um2 of cells and most of the SLVT cells out of the engine.

==========================================  ==================  ==================
figure                                      run 21 (2.1)        run 27
==========================================  ==================  ==================
setup at SS, hold at FF                     +18.9 ps, +10.0 ps  +32.0 ps, +9.9 ps
workload power (estimate)                   35.42 mW            34.10 mW
cell area, utilization                      11,841 um2, 61.2%   11,834 um2, 61.1%
SLVT share                                  26.2%               16.8%
hold repair cells                           1,778               1,624
clock tree latest sink and skew at SS       233.3 ps, 25.0 ps   231.1 ps, 24.9 ps
loop routed at SS and FF                    +117.9, +526.3 ps   +125.3, +524.8 ps
mean arrival at the port registers, SS, FF  196.1, 128.4 ps     201.3, 131.4 ps
IR drop on VDD (estimate)                   1.54%               1.51%
synthesized cells, registers                75,177, 9,885       74,387, 10,114
==========================================  ==================  ==================

``cfr``'s tightest path at SS is now in the solver's complex products (+32.0 ps
from ``u_solver.g_operand[1].entry_re[1]``), no longer in pass one's NCO phase
accumulator as in release 2.1.

``cfr``'s run used the cases of commit ad9f256; the cases that answer the mutant
survivors (commit a91939e) came after it. ``cfr_pool8``'s first run in the same
``make signoff`` was killed by the machine's out-of-memory handler in its
``crossings`` check, while other simulations ran beside it, and was run again
alone with ``make CELL=cfr_pool8 signoff-cell SIGNOFF_FLAGS=--record`` on the
cases of commit a91939e.

``cfr_pool8`` gave SIGNOFF PASS with its locked outline goal and every other goal
met, 30 of 30 and 20 of 20 mutants caught in the sign-off draw (93.3% and 95.0% by
``cfr_tb`` alone), 100% of lines and 99.5% of branches covered, and every check of
the project's own passed.

==========================================  ==================  ==================
figure                                      run 22 (2.1)        run 27
==========================================  ==================  ==================
setup at SS, hold at FF                     +33.8 ps, +9.5 ps   +28.3 ps, +9.7 ps
workload power (estimate)                   37.54 mW            35.72 mW
cell area, utilization                      12,618 um2, 60.5%   12,363 um2, 59.4%
SLVT share                                  23.9%               17.8%
hold repair cells                           1,790               1,762
clock tree latest sink and skew at SS       243.4 ps, 32.2 ps   235.0 ps, 25.8 ps
loop routed at SS and FF                    +155.0, +559.3 ps   +144.0, +530.0 ps
mean arrival at the port registers, SS, FF  201.2, 131.2 ps     201.3, 130.0 ps
IR drop on VDD (estimate)                   1.46%               1.43%
synthesized cells, registers                80,511, 10,701      77,855, 10,930
==========================================  ==================  ==================

The new cases lengthen the twelve runs to 450 s of simulation together, which the
sign-off notes as slow for gate-level simulation and mutants.

``cfr_1228``
------------

The grade's whole sign-off failed on three checks, which signoff/pending now lists,
and passed the other 25, among them ``drc``, ``lvs``, ``ir``, ``gatesim``, ``equiv``,
``rtl``, ``bench``, ``clocks`` and ``electrical``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1112 s
         fail setup/func/SS: -0.004464 ns (at least 0), u_solver.vector_im[1][1]$_DFF_P_/QN to
         u_solver.g_slot[0].u_mac.p_re[36]$_DFF_P_/D; 7 of 20544 endpoints miss, by 0.01148 ns in all
   ERROR coverage     1 of 2 items passed, 1915 s
   ERROR mutants      0 of 1 items passed, 2047 s
   SIGNOFF FAIL cfr_1228 (not signed off): 25 passed; failed: coverage, mutants, slack

Setup misses by 4.5 ps on seven endpoints, all in the solver's complex products,
the last gap of runs 24 to 26. The sign-off's extraction reads 3.5 ps better than
the flow's -8.0 ps.

Coverage and mutants fail on the clock-gating testbench, which is locked and
passes at 1017.25 ps but fails at 813.80 ps on release 2.1's RTL and on the
frozen RTL alike: after its reset in mid-traffic, pass two books no peak in 60
windows (``CNT_PEAKS1 63, CNT_PEAKS2 0``). Simulation with monitors showed that
the strobe, the mark and every setting reach pass two as the specification says,
and that pass two delivers clusters of two to four peaks far above its
threshold in every window. The pool drops them all. Pass one offers three or four
peaks a window against the one per window that four generators sustain, and
booking is first come, first served: at this clock the testbench's bursts,
placed by its own beat count after a reset timed in ``pclk`` cycles, land two
samples later than at 1017.25 ps, where pass two asks for the slot in which the
generators free and pass one, 28 cycles ahead of it, takes each. The reference
model given the same samples books the same clusters at both clocks (64 and 0
after the reset at 813.80 ps, 21 and 48 at 1017.25 ps), and 120 windows instead
of 60 give the same result, so the RTL behaves as specified and the testbench's
expectation holds only at the burst phase that 1017.25 ps gives. The testbench
stays as it is and the item stays open. Because the run with no mutant on fails,
no mutant of the grade's draw is counted.

The project's own checks on the grade's layout all passed, the floorplan check
after its fix (commit 5053129), which had refused the grade's own constraint
files as a second setting of the kit's:

============================================  =======================================
check                                         result
============================================  =======================================
loop, routed, SS and FF                       +55.2 ps, +401.7 ps
clock tree at SS, insertion mean, max, skew   221.5 ps, 242.6 ps, 34.3 ps (limit 350, 80)
clock tree at FF                              138.9 ps, 153.4 ps, 28.1 ps
SLVT share                                    30.6%
utilization                                   64.1%
hold repair cells                             1,850
mean arrival at the port registers, SS, FF    201.8 ps (deviation 3.4), 131.4 ps (3.1)
scan shift, four-state check                  every chain shifted, XCHECK PASS
hand-off views                                passed, models within 1.7 ps
routed equivalence                            equivalent, 43 s
============================================  =======================================

Power and IR
------------

The grade draws 44.89 mW in the workload, against 34.10 mW for ``cfr``, with
10.63 mW of fixed SRAM power by the limits (2.5, 2.5 and 0.625 mW a macro) in
place of 8.5 mW. ``make power-classes`` splits the sign-off's report:

==============================  ===========  ============
class                           ``cfr``      ``cfr_1228``
==============================  ===========  ============
SRAM views                      2.915 mW     3.228 mW
clock gates                     0.059 mW     0.071 mW
clock tree buffers              3.188 mW     4.122 mW
registers                       7.181 mW     10.504 mW
of them the predictors'         4.193 mW     6.790 mW
timing repair buffers           1.682 mW     2.825 mW
hold repair buffers             0.045 mW     0.076 mW
predictors' logic               9.538 mW     10.991 mW
other logic                     0.995 mW     2.448 mW
fixed SRAM power                8.500 mW     10.625 mW
total                           34.103 mW    44.889 mW
==============================  ===========  ============

The grade's die, floorplan and bumps are those of ``cfr``, so the alignment at
which ``cfr`` is signed off, a VDD bump at +7.6, -23.0 um from the die centre,
leaves ``u_dl1`` farthest from a VDD bump here too. ``signoff run
signoff/cfr_1228.toml --only ir -D bumps=FILE`` at four other alignments, each in a
run of its own on the same layout, read less:

==================================  ================  ==========
alignment                           VDD bump offset   drop
==================================  ================  ==========
VDD farthest from ``u_dl1``         +7.6, -23.0 um    1.97%
VDD farthest from ``u_dl2``         -7.4, -23.0 um    1.85%
VSS farthest from ``u_dl1``         -20.2, +2.0 um    1.59%
VSS farthest from ``u_dl2``         +20.2, +2.0 um    1.51%
VDD farthest from ``u_krn0``        +11.6, -18.8 um   1.00%
==================================  ================  ==========

CI
--

``.ci/run`` from fresh clones with an empty HOME passed in 1,343 s with the three cells
at full CI side by side (commit e36c540), and in 1,237 s once the grade's coverage and
mutant draw were left to ``make signoff`` (commit 00de737), 37 s over the aim of 20
minutes. In the first, ``cfr`` and ``cfr_pool8`` passed coverage and their sign-off
draws on the new cases, 93.3% of the draw over all modules with ``cfr_tb`` alone in
both cells.

What was not run: the grade's coverage and mutant draws cannot count while the
clock-gating testbench fails. ``cfr``'s whole sign-off did not see the cases of
commit a91939e; CI runs its bench, coverage and mutants on them.
