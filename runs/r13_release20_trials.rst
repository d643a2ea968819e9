Run 13: trial layouts of release 2.0
====================================

Run 13 is a set of trial layouts made while the release 2.0 changes went in, in
build folders of their own. They decided the pass regions, the order of the
scan chains, the hold buffer and the place of the SRAM clock gates. Release
1.0's figures in this record come from its whole sign-off (run 9, rebuilt by
run 10) and from its routed netlist.

Pass regions and hold repair
----------------------------

The first trial took release 1.1's function through the flow with the pass
regions, the scan chains ordered by clock leaf after the tree and ``HB4xp67``
allowed to hold repair. Its netlist already held the SRAM clock gates but only
part of the register gates. Placement repair ended at +13.5 ps of setup at SS
against release 1.0's +16.1 ps, with 0.6% more cell area, and the unit
picture showed the data flow of the plan: pass one in the west, the solver in
the north of the middle, the pool in the middle and between the kernel RAMs,
pass two in the east. The routed layout ended with 1,607 hold cells against
release 1.0's 5,289, with setup +23.4 ps at SS and hold +10.0 ps at FF and no
router violation.

Wire length grew from 447 mm to 477 mm. About 18 mm of the growth is in the
nets that feed scan inputs, because an order that follows the clock leaves
jumps between them. Three orders were tried on the same placed database, and
the half-perimeter of the nets with a scan input after the clock tree was:

===========================================================  ==========  ==========
order                                                        scan nets   leaf steps
===========================================================  ==========  ==========
stitched order, which ignores the leaves                     70.1 mm     4,331
nearest neighbour, a leaf step counted 15 um longer          83.3 mm     567
nearest neighbour, a leaf step counted 5 um longer           84.7 mm     728
leaves in turn by the mean stitched place of their flops     94.7 mm     543
===========================================================  ==========  ==========

The stitched order's wire comes from release 1.0's own layout after its clock
tree, and its leaf steps from this trial before the chains were ordered again.
The leaves of the tree do not follow the stripes of the chains, so no order
that keeps a leaf's flops together can keep the stitched path. The flow takes
the 15 um step, the shortest of the three, and accepts about 13 mm of wire for
the hold cells it saves.

SRAM clock gates
----------------

The second trial had the whole RTL of release 2.0. Its clock tree stage hung
each SRAM gate on the tree net whose arrival plus the gate delay, measured once
on the leaf, came nearest to the leaf. The estimate was poor where the chosen
net lay far from the gate: ``u_dl1``'s pin arrived 26 ps after its leaf at SS,

.. code-block:: text

   SRAM u_dl1.u_sram.u_macro: gate of 52.7 ps at SS clocked from clknet_5_0__f_dsp_clk;
   macro pin at 242.3 ps (SS) and 152.7 ps (FF), leaf registers at 216.2 and 140.7 ps

and its inputs took 79 hold cells. The kernel gates, whose nearest leaves lay
38 and 46 um away, were out of the 30 um reach and came 31 ps early. A
sign-off run of ``electrical``, ``slack``, ``clocks`` and ``power`` on this
layout passed all four and read 35.96 mW of workload power (an estimate) with
+28.3 ps of setup and +9.8 ps of hold.

The clock tree script now tries each gate on every tree net within 50 um and
times the macro pin on each. In the third trial every SRAM pin came 1 to 8 ps
before its leaf at both corners, ``u_dl1``'s inputs took 41 hold cells, and the
layout ended with 1,884 hold cells, setup +17.1 ps at SS and hold +10.2 ps at
FF. That trial's routed DEF is bit for bit the one of run 14, which built the
same commit in the project's build folder.

Not checked
-----------

The trials ran no whole sign-off. The scan order was judged by the nets'
half-perimeter, not by routed length.
