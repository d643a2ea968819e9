Run 26: the grade's first full pass and RTL freeze
====================================================

Run 26 takes the RTL of commit 829acdd, the fourth change after release 2.1's
freeze, through the whole flow of ``cfr_1228`` with the leakage bound of run 25.
It decided the RTL freeze of the three cells.

Cause and fix
-------------

After run 25 the predictors' engine still missed by about 28 ps after repair and
by about 100 ps before it. Its select lines were decoded from registers shared by
all four channels, each line driving a whole column of row bits through an XOR
that applied the digit's sign, and placement buffered that fanout for 100 to
150 ps. Commit 829acdd drives each row from four exclusive selects (plus one, plus
two, minus one, minus two), so a row bit is an AND-OR of the folded sample and
its double or their inverses, and keeps two copies of the decode registers, each
serving two channels. It adds 16 registers a predictor, and ``cfr``'s synthesized
cell area falls by 105 um2.

A second round on the pool registered the tap's operands as recoded digits and
triples. Its synthesis took the clock as out of reach again, the whole design
placed at -52.3 ps, and with commit 829acdd the pool meets without it, so it
was not kept.

Results
-------

===================  ============  ============  =========  ==========
stage                setup WNS     setup TNS     hold, FF   SLVT share
===================  ============  ============  =========  ==========
detailed placement   -0.2 ps       -0.2 ps       n/a        30.6%
clock tree           -18.6 ps      -1,490 ps     +1.6 ps    n/a
global route         -15.2 ps      -1,193 ps     +9.3 ps    n/a
detailed route       -9.5 ps       -299 ps       +8.3 ps    n/a
routed repair        -8.0 ps       -72 ps        +8.3 ps    30.6%
===================  ============  ============  =========  ==========

.. code-block:: text

   u_solver.g_slot.u_mac.p_re   1   -0.2  u_solver.vector_im        (placed, slack_by_unit.rpt)
   Loop to   table, slow corner: worst setup slack     65.8 ps
   Loop from table, fast corner: worst setup slack    410.9 ps
   Overflow: 46 tracks on 46 gcell edges, 0 edges short of tracks.
   Number of violations = 0.

The only unit left failing at placement is the solver, on its complex products,
which are about 850 ps a stage at SS and which the leakage bound now leaves a
fraction of a picosecond short. After the clock tree the worst paths are the
same products with the tree's skew on them. Synthesis still takes the clock as
out of reach on these products, so the next job's closure starts there.

The flow ran from synthesis to GDS in 8 min 55 s. Routed utilization is 64.1%
(14,083 um2 of cells), against 61.2% for ``cfr`` in release 2.1, and the tree
reaches its latest sink at 230.8 ps with 29.7 ps of skew at SS, the SRAM pins
among the register arrivals. ``cfr`` placed with the same RTL at 1017.25 ps reads
+12.9 ps, as in release 2.1.

The RTL is frozen at 829acdd for all three cells, because this pass calls for no
further RTL change: the last 8 ps are a gap for the flow and the routed repair.

What was not run here: the sign-off of this layout, which follows in run 27, and
the benches, which the sign-offs of run 27 run on all three cells.
