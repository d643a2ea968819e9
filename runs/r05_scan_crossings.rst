Run 5: early checks on the stitched chains
==========================================

Run 5 repeats run 3 on the same RTL (commit dd7d859) after two faults that sign-off's
early checks found in the stitched chains. Run 3 had not run those checks.

Cuts on the scan ports
----------------------

The early checks that CI runs read the global placement, which is taken before the
chains are stitched. With ``func``'s false paths on the scan ports restored, they
failed there, as in run 2:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 353 s
           fail paths: 2 of 14 exceptions match no path in any mode: set_false_path at
           constraints/func.sdc:53, set_false_path at constraints/func.sdc:54

Both cuts match paths only once the chains exist. CI now builds through scan stitching
and runs the early checks on the stitched placement (``build/scan_stitch/cfr.def``),
where the exceptions passed. It also runs ``make test-scan-stitch``.

A crossing into chain 15
------------------------

On the stitched placement the early checks failed on a crossing:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 310 s
           fail crossings/func: dsp_clk to pclk: no bound on the paths to
           u_apb.u_reset_sync.u_sync.stage1$_DFF_P_/SI

``func`` gave every scan input its budget on ``dsp_clk``, so ``scan_in[15]``, which feeds
the ``pclk`` chain, made a ``dsp_clk`` path into a ``pclk`` flop. Its false path cut the
path but is no bound. ``scan_in[15]`` and ``scan_out[15]`` now count from ``pclk`` in
``func``, as they do in ``shift``, so the path no longer crosses.

The flop that chain 15 starts on is the first stage of the APB reset synchronizer, and
in run 3 two other first stages fed an unrelated flop's scan input. The stitch now puts
each synchronizer's second stage right behind its first stage in the chain, wherever the
second stage was placed, so a first stage drives only the flop that resolves it. This
moved one flop from chain 7 to chain 8 (646 and 648 flops).

Results
-------

==========================  =============  =============
Figure                      Run 3          Run 5
==========================  =============  =============
Setup WNS, SS, routed       +16.8 ps       +29.9 ps
Setup WNS, FF, routed       +332.1 ps      +335.9 ps
Hold WNS, SS, routed        +19.8 ps       +21.8 ps
Hold WNS, FF, routed        +9.9 ps        +8.8 ps
TNS, setup and hold         0              0
dsp_clk insertion, SS       193.7 ps       201.1 ps
dsp_clk skew, SS            17.9 ps        23.4 ps
dsp_clk insertion, FF       124.6 ps       128.5 ps
dsp_clk skew, FF            16.8 ps        19.2 ps
pclk insertion, SS / FF     62.3 / 37.7    65.3 / 39.1
pclk skew, SS / FF          4.3 / 5.5      2.3 / 2.4
Global route overflow       0              0
Router violations           0              0
Cell area                   13,571 um2     13,645 um2
Utilization                 61.8%          62.1%
SLVT share                  27.1%          26.3%
==========================  =============  =============

Clock figures are those of the routed layout with the flow's own extraction
(``build/detail_route/clocks.rpt``), and the SRAM pins lie within the register spread
at both corners. Hold repair added 4,280 buffers after the clock tree, 1,010 after global
routing and 201 after detailed routing, most of them on ``pclk`` paths, whose 250 ps
uncertainty holds for hold too, and on the scan inputs of the chains. The two runs differ
by more than the change, because the new constraints also reach synthesis and placement.

The worst routed endpoint of each unit, read from the routed database with its SPEF in
a session of its own:

============  ===========  ===========  ===========  ==========================================
Unit          Setup, SS    Setup, FF    Hold, FF     Worst setup endpoint at SS
============  ===========  ===========  ===========  ==========================================
u_pred2       +29.9 ps     +432.6 ps    +8.8 ps      ``pair_total[3][17]`` (pair sum)
u_solver      +30.2 ps     +335.9 ps    +9.7 ps      ``diagonal_im[28]``
u_pool        +32.4 ps     +461.4 ps    +9.9 ps      ``gen_carrier[0].u_tap.part_im_high[21]``
u_pred1       +34.1 ps     +427.2 ps    +10.3 ps     ``pair_total[2][24]`` (pair sum)
u_dl2         +83.7 ps     +368.1 ps    +13.4 ps     ``sat_add[1]``
u_dl1         +119.3 ps    +382.3 ps    +12.1 ps     ``sat_add[1]``
u_lag         +152.8 ps    +556.0 ps    +21.4 ps     SRAM ``addr_in[5]`` (estimate)
u_regs        +161.5 ps    +546.8 ps    +14.0 ps     ``share[13]``
u_clus1       +166.6 ps    +556.6 ps    +12.2 ps     ``boundary_position[3]``
u_input       +184.0 ps    +375.7 ps    +10.6 ps     ``slot[9]``
u_clus2       +185.1 ps    +562.6 ps    +13.5 ps     ``entry_above_sample[1]``
u_apb         +364.5 ps    +693.7 ps    +14.0 ps     ``answer_rdata[20]``
============  ===========  ===========  ===========  ==========================================

The clusterer loop read +185.1 ps into the table at SS and +601.2 ps at FF in the same
session, with propagated clocks and extracted wires.

Not checked
-----------

Sign-off's whole run, with its extraction, DRC, LVS and IR drop, was not run on the
routed layout, and no scan shift simulation has been run on the chains of this run. The
kit has no layout for the fakeram macros, so they stay empty cells in the GDS. The kit's
KLayout deck, started by hand on the whole GDS, was stopped after 25 minutes with about a
third of its rules done, so the router's count is the only DRC figure so far.

Early checks
------------

``signoff run --early`` on the stitched placement of run 5 passed every check it runs:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 324 s
   PASS  constrained  19 of 19 items passed, 324 s
   PASS  sdc          21 of 21 items passed, 325 s
   SIGNOFF PARTIAL cfr (not signed off): 5 passed
