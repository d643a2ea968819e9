Run 3: scan chains, clock tree and the first routed layout
===========================================================

Run 3 took the RTL at commit dd7d859, in which the solver's clock gates take
``scan_en``, from synthesis to a filled, routed layout and its GDS. It added the
stages after placement: scan stitching, clock tree, global route, detailed route and
finish. Every timing figure below is at SS (0.63 V, 100 C) or FF with 5% OCV and the
clock uncertainties, in both modes, and every path into or out of an SRAM rests on its
typical-only view, so those paths are estimates.

Synthesis gave 75,747 cells with 9,791 registers (22.9% LVT, 52.9% RVT, 24.2% SLVT).

Scan chains
-----------

The chains are stitched by location after global placement. The 9,705 ``dsp_clk``
flops are split west to east into 15 stripes of 647 flops, and each chain runs up the
west half of its stripe and down the east half, so it starts and ends near the scan pins
on the south edge. The 86 ``pclk`` flops form chain 15, ordered from ``scan_in[15]`` by
nearest neighbour. No chain ends on a synchronizer's first stage, and the stage fails on
a chain that mixes clocks or ends on one. The order is written to
``build/scan_stitch/chains.txt``. Each SDFH flop has only QN, so each stage stores the
complement of the stage before it, and the shift simulation has to invert the expected
bits once per flop.

Placement had already buffered ``scan_en`` with 560 buffers and inverter pairs. The
stitch collects all 9,852 scan enables through them (9,791 flops and 61 clock gates),
fails if any of them misses ``scan_en`` or takes it inverted, removes the old buffers
and builds a tree of 585 buffers in four levels (512, 64, 8 and 1).
``make test-scan-stitch`` cuts one clock gate's test enable and ties it low, and the
stage stops on it as it must:

.. code-block:: text

   Error: u_pred1.u_fifth_gate.u_icg/SE does not take scan_en

The first timing after stitching failed by 2.4 ns:

.. code-block:: text

   Startpoint: u_apb.held_wdata[27]$_DFFE_PP_
   Endpoint: scan_out[15] (output port clocked by dsp_clk)
                              -2327.7   slack (VIOLATED)

``func`` still gave the scan ports their 2 ns shift budget against the 1,017 ps clock,
and the stitched chains now run from ``scan_in`` into the first flop's scan input and
from the last flop to ``scan_out``. The two false paths of ``func`` on the scan ports
were restored with their reason, and the detailed placement that followed met setup
with +15.2 ps.

Clock tree
----------

The trees are built from SLVT ``BUFx12f`` cells with a ``BUFx16f`` root and a 40 ps
skew bound, with clock wires estimated on M5. Before the tree, each clock gate was moved
to the middle of its registers (56 of 61 moved), and the five SRAM clock pins were taken
off the clock and joined afterwards to the nearest leaf of the register tree behind no
clock gate. ``dsp_clk`` got 359 buffers in 8 levels, ``pclk`` 6 buffers in 2.

Insertion delay is the mean of the midpoints of early and late arrival at the register
clock pins (``build/cts/clocks.rpt``, ``build/detail_route/clocks.rpt``). The SRAMs are
counted among the sinks.

============  ======  =============  ==========  ========  =================
Stage         Corner  Clock          Insertion   Skew      SRAM pins
============  ======  =============  ==========  ========  =================
clock tree    SS      ``dsp_clk``    205.9 ps    19.2 ps   217.5 to 220.1 ps
clock tree    FF      ``dsp_clk``    135.3 ps    21.0 ps   145.5 to 147.8 ps
clock tree    SS      ``pclk``       67.1 ps     5.3 ps
clock tree    FF      ``pclk``       40.5 ps     5.8 ps
routed        SS      ``dsp_clk``    193.7 ps    17.9 ps   203.1 to 205.9 ps
routed        FF      ``dsp_clk``    124.6 ps    16.8 ps   132.3 to 134.9 ps
routed        SS      ``pclk``       62.3 ps     4.3 ps
routed        FF      ``pclk``       37.7 ps     5.5 ps
============  ======  =============  ==========  ========  =================

Both corners stay well inside the 350 ps and 80 ps limits. The routed figures rest on
the flow's own extraction, not sign-off's. After the tree the SDC is
read again, so the port budgets count from the mean arrival, and setup and hold are
repaired in both modes at both corners at once (four timing scenes).

Routing
-------

Global routing on M2 to M7, with the clock trunks on M4 to M7 and 25% of each layer held
back, ended with no overflow. The busiest layer was M4 at 33% and the tightest gcell at
96% of what detailed routing can fill. Timing on the routed estimates before repair was
-4.4 ps of setup at SS (one endpoint, ``u_solver.u_excess.fraction[2]``) and -2.8 ps of
hold in shift mode at FF. The repair that followed used routed estimates, and a full
second global route took the repaired netlist, because the incremental update after
the repair found none of the changed nets.

Detailed routing on 8 threads took 20 s and converged from 7,200 violations to none in
six iterations. Hold was then repaired once more on the extracted wires, and the 111 new
buffers were routed incrementally, again with no violation. ``check_antennas`` found
nothing, as expected, since the kit's LEF has no antenna rules.

The first detailed route read -34.2 ps of hold in shift mode. That report was timed
with no wires at all: the extraction had not been handed to the timer, which needs the
SPEF written and read back. With the SPEF read, the same layout met hold everywhere.

Results
-------

====================  ===========  ===========  ===========  ===========
Figure                Placement    Clock tree   Global rte   Routed
====================  ===========  ===========  ===========  ===========
Setup WNS, SS         +15.2 ps     +19.3 ps     +11.3 ps     +16.8 ps
Setup WNS, FF         n/a          +324.4 ps    +336.1 ps    +332.1 ps
Hold WNS, SS          -222.3 ps    +10.7 ps     +19.3 ps     +19.8 ps
Hold WNS, FF          n/a          +9.8 ps      +10.1 ps     +9.9 ps
Shift hold WNS, FF    n/a          +9.8 ps      +10.1 ps     +9.9 ps
TNS, setup and hold   0            0            0            0
Cell area             13,045 um2   13,493 um2   13,564 um2   13,564 um2
Utilization           59.4%        61.4%        61.7%        61.7%
SLVT share            24.2%        20.8%        27.2%        27.1%
Overflow              n/a          n/a          0            n/a
Router violations     n/a          n/a          n/a          0
====================  ===========  ===========  ===========  ===========

Placement figures are at SS under ideal clocks. The finish stage filled the rows with
plain fillers and wrote the GDS.

The worst routed endpoint of each unit, read from the routed database with its SPEF in
a session of its own:

============  ===============  ===============  ===========  ==========================================
Unit          Setup, SS        Setup, FF        Hold, FF     Worst setup endpoint at SS
============  ===============  ===============  ===========  ==========================================
u_pred1       +16.8 ps         +440.8 ps        +10.1 ps     ``rotated[0][22]`` (rotation)
u_solver      +18.7 ps         +332.1 ps        +9.9 ps      ``g_slot[2].u_mac.p_re[35]``
u_pool        +33.3 ps         +460.0 ps        +10.7 ps     ``gen_carrier[0].u_tap.part_im_low[25]``
u_pred2       +38.4 ps         +429.2 ps        +9.9 ps      ``pair_sum[3][16]`` (pair sum)
u_dl2         +83.5 ps         +366.9 ps        +17.1 ps     ``sat_add[1]``
u_dl1         +113.9 ps        +382.4 ps        +13.7 ps     ``sat_add[0]``
u_clus1       +123.6 ps        +542.4 ps        +13.1 ps     ``sample_qualify``
u_regs        +134.1 ps        +535.2 ps        +12.1 ps     ``bus_rdata[2]``
u_clus2       +155.6 ps        +550.2 ps        +13.4 ps     ``boundary_position[4]``
u_input       +157.3 ps        +382.7 ps        +10.4 ps     ``slot[9]``
u_apb         +343.0 ps        +684.0 ps        +13.2 ps     ``answer_rdata[19]``
============  ===============  ===============  ===========  ==========================================

Most of the tightest hold endpoints are scan inputs of the chains, which ``func`` times
too. In the same session the clusterer loop read +166.6 ps into the table and +134.7 ps
out of it at SS, and +589.3 ps and +559.6 ps at FF, with propagated clocks and extracted
wires.

Not checked
-----------

Sign-off was not run on the routed layout, so DRC, LVS, IR drop and sign-off's own
extraction are open. The kit has no layout for the fakeram macros, so they are empty
cells in the GDS, black boxes at their LEF pins. No scan shift simulation has been run on
the chains yet, and ``make loop-slack`` itself still reads the placed database.
