Run 1: first synthesis and placement
====================================

The first run took the complete RTL (every unit instantiated, the pool at
``POOL_SIZE`` 8) from synthesis through detailed placement. The pool's source was
not committed yet, so the run is not reproducible from a commit; run 2 repeats it on
committed RTL.

Cells by unit
-------------

The synthesis report (``build/synth/cells_by_unit.rpt``) counted 80,691 cells with
10,946 registers, against the planned 52,000. The predictors, the solver and the pool
hold nearly nine tenths of the cells.

==========  ======  ======
Unit        Cells   Share
==========  ======  ======
u_pool      20,155  25.0%
u_solver    18,655  23.1%
u_pred1     16,954  21.0%
u_pred2     16,954  21.0%
u_regs       1,888   2.3%
top          1,406   1.7%
u_clus2      1,301   1.6%
u_clus1      1,299   1.6%
u_dl1          610   0.8%
u_dl2          543   0.7%
u_input        441   0.5%
u_apb          439   0.5%
others          46   0.1%
total       80,691
==========  ======  ======

Thresholds came out as 22.4% LVT, 56.7% RVT and 20.8% SLVT, within the 35% bar on
SLVT. Synthesis estimated the clock missed by 84 ps on a solver product
(``u_solver/vector_re[1][1]`` to ``u_solver/g_slot[0].u_mac/p_im[29]``).

Floorplan
---------

The netlist's cells cover 11,074 um2 by their LEF outlines and the five macros
1,512 um2, so 54% utilization gave a core of 181.44 by 129.60 um, which is larger
than the plan's first estimate of 155 by 111 um because the cell count is.

Placement
---------

===================  ==============  ================
Figure               Global place    Detailed place
===================  ==============  ================
Setup WNS at SS      -81.9 ps        +13.5 ps
Setup TNS at SS      -3,481.6 ps     0
Hold WNS             -222.8 ps       -222.7 ps
Cell area            13,815 um2      13,859 um2
Utilization          58.7%           58.9%
Overflow             0.099           n/a
===================  ==============  ================

Clocks are ideal at placement, so hold is not yet repaired; the worst hold paths are on
``pclk``, whose 250 ps uncertainty applies to hold too. Timing repair resized about
39,000 cells and inserted about 900 buffers, and ended with no setup violation. The
worst endpoints at SS:

==========  =======  ================================================================
Unit        Slack    Path
==========  =======  ================================================================
u_solver    13.5 ps  ``g_slot[2].u_mac`` product into ``p_re[31]``
u_pred1     15.9 ps  interpolator pair sum into ``pair_total[3][19]``
u_pool      18.0 ps  ``kernel_word[33]`` through the tap multiplier into
                     ``gen_carrier[1].u_tap.product_ir[32]``
==========  =======  ================================================================

The clusterer loop (``make loop-slack``) read +156.2 ps at SS and +586.6 ps at FF
into the table, and +182.1 ps and +567.3 ps out of it, with no exception on it.
The margins of 13 to 18 ps leave little for the clock tree's skew and the routed
wires, so the solver's products, the predictors' pair sums and the pool's tap
multipliers are the paths to shorten in the RTL.

Not checked
-----------

No clock tree, routing or extraction was run. Figures that pass through the SRAMs rest
on their typical-only views and are estimates.
