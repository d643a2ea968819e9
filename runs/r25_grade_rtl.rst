Run 25: the grade's RTL changes, the SLVT share and a first pass to GDS
========================================================================

Run 25 takes the RTL changes that the trial (run 24) called for through
placement and then to GDS as ``cfr_1228``. It decided that the changes stay, that
placement's timing repair needs a bound on the cells it swaps, and that one
proposed solver change does not.

RTL changes
-----------

Each change cures a gap of run 24 in the stages that exist, and none moves a
cycle that the testbench, the carrier latency or the throughput sees: every run
of ``cfr`` and ``cfr_pool8`` reads 631 cycles of latency, 35 cycles of solver
latency in the workload and 64 and 32 cycles of peak interval, as before.

=======  ==================================================  ===========  ===========
commit   change                                              unit before  unit after
=======  ==================================================  ===========  ===========
858b8f6  pool: tap products as recoded rows to a sum and     -97.4 ps     -39.2 ps
         carry, ranked start and free sort shortened, the
         next generator's turn found a cycle ahead
91cea19  solver: step decodes a step ahead, forming B        -110.1 ps    -111.6 ps
         without shift-round adders, lag row sum as one
         three-input sum, excess division rebalanced
dbe7543  predictor: Booth selects and job flags registered   -110.3 ps    -31.0 ps
         from the next phase, one adder tree for the
         engine, rotation operand negated before its
         register
=======  ==================================================  ===========  ===========

The NCO phase accumulator, ``cfr``'s tightest path in release 2.1 (+18.9 ps at
1017.25 ps from ``u_pred1.nco_freq[0]``), read -73.6 ps in run 24 only because that
synthesis relaxed the clock. With the predictors' first change in, the same 24-bit
accumulator reads +31.4 ps in ``u_pred1`` and +36.6 ps in ``u_pred2`` placed at
813.80 ps, and it needs no change.

Each figure was read on a placement with only that change in, and synthesis still
took the clock as out of reach in the first two, so they understate what each
gains. The solver's change cured every path but its products, which stay at about
850 ps a stage. With all three in, synthesis reaches the clock's neighbourhood
(estimated 102 ps short, with the predictor's engine and the solver's complex
products the latest paths) and no longer relaxes it, and placement reads:

.. code-block:: text

   setup_wns_ps -23.2
   setup_tns_ps -2812.8
   SLVT check FAILED: 39.4% of cells are SLVT, above 35%
   Loop to   table, slow corner: worst setup slack     96.1 ps

The solver's products were also written as recoded rows reduced to a sum and a
carry, as the pool's taps are. Placed, that made the products slower (-122.7 ps),
because each adder level maps to a full-adder cell of about 100 ps and six levels
outrun the multipliers that synthesis builds, and the carry-save terms lengthened
the series sum after them (-110 ps). Only the diagonal product gained. The change
was not kept.

SLVT share
----------

Synthesis gives 29.7% SLVT cells and the placement before repair 28.0%. The repair
of the detailed placement swapped the rest, mostly on paths that met, in its step
that sizes all cells together. The same repair was run on the placement before it
(the spares stage) with its threshold swaps barred and with a bound on the leakage
of a resized cell against the cell it replaces:

=========================================  ============  ===========
repair of the spares stage                 setup WNS     SLVT share
=========================================  ============  ===========
unbounded, as in the flow                  -24.5 ps      39.4%
no threshold swaps                         -75.6 ps      26.3%
few cells at a time                        -125.1 ps     28.0%
leakage at most 4 times the replaced cell  -33.9 ps      30.8%
at most 5 times                            -39.7 ps      30.3%
at most 6 times                            -53.1 ps      30.8%
at most 8 times                            -35.3 ps      37.9%
=========================================  ============  ===========

The bound of four is the only one that keeps the share under the cap with the
slack within 5% of the period, so the grade's settings set it (commit 03aa5c5).
Set before the global placement's buffering too, it made that buffering worse
and the placement read -84.9 ps, so it is now set at the detailed placement's
repair and kept for the later stages (commit 88baffa). ``cfr`` and ``cfr_pool8``
set no bound.

First pass to GDS
-----------------

The whole flow then ran from synthesis to GDS in 9 min 31 s:

===================  ============  ============  =========  ==========
stage                setup WNS     setup TNS     hold, FF   SLVT share
===================  ============  ============  =========  ==========
detailed placement   -32.3 ps      -8,171 ps     n/a        30.8%
clock tree           -59.7 ps      -26,930 ps    +4.3 ps    30.1%
global route         -50.7 ps      -21,931 ps    +6.4 ps    n/a
detailed route       -47.2 ps      -16,550 ps    +7.9 ps    30.1%
routed repair        -46.6 ps      -16,391 ps    +7.9 ps    30.1%
===================  ============  ============  =========  ==========

The router finished with no violation. The clock tree stage reports its latest
sink at 222.0 ps and 15.9 ps of skew at SS, and 149.6 ps and 20.9 ps at FF, with
every SRAM pin among the register arrivals (209.3 to 213.1 ps at SS). The global route with the bound lifted read
-36.4 ps at 34.0% SLVT, too near the cap before detailed routing, so the bound
stays. No sign-off ran on this layout.

What was not run: no bench on the grade's netlists, and no IR or power analysis.
