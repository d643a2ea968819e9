Run 14: release 2.0 signed off and recorded
===========================================

Run 14 builds release 2.0 from commit c05431f (RTL of commit 4eafdf7) in the
project's build folder and records its sign-off figures with ``make
signoff-record``. The RTL is release
1.1's function with the clock gates of the SRAMs and of 1,850 register
flip-flops, and the flow has the pass regions, the scan order by clock leaf,
the hold buffer and the routed repair stage (*Greenstone-CFR specification*,
section Releases). The routed DEF is bit for bit that of the third trial of
run 13.

Sign-off
--------

The whole sign-off passed every check and every goal, and wrote its 19 figures
to ``runs/signoff.csv`` in place of release 1.0's:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1648 s
   PASS  mutants      2 of 2 items passed, 1876 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... cell_area_um2=11914 wire_length_um=4.8616e+05 power_mw=35.951
            setup_slack_ns=0.026263 hold_slack_ns=0.009959 ...
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals of release 2.0 hold the workload power at 44.5 mW, the cell area at
release 1.0's 12,088 um2 and the routed utilization at 62.2%. The tightest
setup path at SS runs from the pool's kernel weights into a tap product
(+26.3 ps), and the tightest hold path at FF is inside the solver (+10.0 ps).
The project's own checks passed on the same layout: the floorplan, the SLVT
share (30.9%), the clock tree, the utilization (61.5%), the scan shift through
all sixteen chains, the loop slack placed and routed, and the hold cell count
(1,884, at most 2,600). The equivalence checker proved the routed netlist equal
to the RTL in 279 s (``make equivalence EQ_NETLIST=build/finish/cfr.v``).

Before and after
----------------

Release 1.0 is run 9 (rebuilt by run 10) and release 1.1 is run 11; release
1.1 is release 1.0's layout with 73 spares rewired, so its cells, clock tree
and power are release 1.0's within 0.01 mW. Power is the workload run at TT in
the sign-off, with the specification's 8.5 mW of SRAM power on top, and like
IR drop it is an estimate, because the SRAM views are typical only.

================================  ===============  ===============  ===============
figure                            release 1.0      release 1.1      release 2.0
================================  ===============  ===============  ===============
power                             49.47 mW         49.47 mW         35.95 mW
SRAM views                        13.90 mW         13.90 mW         2.91 mW
predictors' logic                 10.78 mW         same             11.36 mW
registers                         8.88 mW          same             6.83 mW
 of them the pool                 2.72 mW          same             0.76 mW
 the predictors                   3.87 mW          same             3.89 mW
 the clusterers                   1.29 mW          same             1.19 mW
clock tree buffers                3.57 mW          same             2.84 mW
timing repair cells               2.20 mW          same             2.11 mW
hold repair cells                 0.20 mW          same             0.08 mW
clock gates, other logic          1.44 mW          same             1.31 mW
cells placed, without fill        85,155           85,155           82,811
hold repair cells                 5,289            5,289            1,884
timing repair cells               3,469            3,469            4,142
clock gates                       61               61               94
standard-cell area                12,088 um2       12,088 um2       11,914 um2
routed utilization                62.3%            62.3%            61.5%
wire length                       444,819 um       447,611 um       486,164 um
setup at SS (func)                +27.3 ps         +27.3 ps         +26.3 ps
hold at FF                        +6.3 ps          +6.7 ps          +10.0 ps
loop slack routed, SS and FF      +254.3, +622.3   +254.3, +622.3   +263.8, +617.0
dsp_clk insertion, skew at SS     233.5, 23.7 ps   233.6, 23.8 ps   242.4, 33.1 ps
IR drop, worst alignment          2.36%            2.36%            1.58%
SLVT share                        26.7%            26.7%            30.9%
================================  ===============  ===============  ===============

Loop slack, insertion and skew are the project's own checks, the rest the
sign-off command's. The classes of power come from ``make power-classes`` on
each run's power per instance, and the cell counts from ``scripts/hold_cells.py``
on each routed netlist.

Power
-----

The five SRAM views fell from 13.90 to 2.91 mW. The delay lines now draw
0.80 mW each, the kernels 0.57 mW and the lag table 0.18 mW, against about
2.78 mW each with a free-running clock. The pool's registers fell from 2.72 to
0.76 mW and the clock tree from 3.57 to 2.84 mW, because the gated branches
stop in most cycles. The predictors' logic rose by 0.58 mW: the longer wires
between the pass regions and the middle cost switching power, and the layout
has 9% more wire.

Hold cells
----------

The table of hold cells by where their chains end, before and after, is in
*Greenstone-CFR specification*, section Hold repair. In run 14 the clock tree
stage added 1,404, global routing 466 and the routed repair 14:

.. code-block:: text

   scan input                           pclk     u_apb        467     79      5.91  cts 406, global_route 61
   data input                           pclk     u_apb        406     59      6.88  cts 356, global_route 50
   output port after a buffer           pclk     port         149     26      5.73  cts 148, global_route 1
   data input                           dsp_clk  u_input      135     67      2.01  cts 94, global_route 41
   output port                          pclk     port         126     29      4.34  cts 114, global_route 12
   scan input                           dsp_clk  u_solver      93     92      1.01  cts 57, global_route 33, eco 3
   ...
   total                                                    1884    774  cts 1404, global_route 466, eco 14
   Hold cell check passed: 1884 hold repair cells, at most 2600

The ``pclk`` classes are ``shift`` paths (scan inputs) and ``func`` paths
(data inputs and the APB outputs); each needs about 250 ps at FF, which the
``HB4xp67`` chains give in 4 to 7 cells instead of 10 to 14. One of those
chains lies on the request of the bridge, ahead of its synchronizer, so the
bounded crossing into ``u_request_sync.stage1`` now keeps 140 ps of its
1,017 ps bound at SS, against 728 ps in release 1.0.

Timing repair cells
-------------------

Timing repair cells rose from 3,469 to 4,142. ``scripts/hold_cells.py --kind
timing`` names their drivers. Most are added at placement, after flip-flops
whose outputs go far: the solver's registers (642 cells on 391 nets), the
clusterers' (566 on 270 nets, against fewer than 65 in release 1.0) and the
pool's (275 on 137 nets). The clusterers now sit in the pass regions, and
their delivered clusters, about 350 bits each, cross into the middle to the
pool's capture registers, so those nets need a buffer or two each. This was
not repaired at its cause; moving the capture registers or sizing the
clusterers' output flops was not tried.

Not checked
-----------

The IR drop was read at the signed-off bump alignment and, in an ``ir`` run of
its own, at the alignment that is worst for VSS (VSS bumps farthest from
``u_dl1``: 0.79% on VDD, 1.28% on VSS at ``u_dl1``, against 0.99% and 1.92% in
release 1.0). The other five alignments of release 1.x were not run again. ``make signoff``
does not run the equivalence proof of the routed netlist; it was run once, by
hand, on this layout.
