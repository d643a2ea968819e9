Runs 21 and 22: release 2.1 of both cells
=========================================

Runs 21 and 22 build ``cfr`` and ``cfr_pool8`` from the release 2.1 sources and
record their sign-off figures (``make signoff-record`` and ``make
CELL=cfr_pool8 signoff-record``). The derivative is now held to its locked
outline goal, a die of at most 24,877 um2. The RTL differs from runs 18 and 19
only in the release field ``CAP[31:24]``, which reads 0x03 (commit 3c8cb6f).
The flow differs in the clock tree stage (commits 96f1c6d and 6dcafbd), and
``make signoff`` now also proves each routed netlist against the RTL.

Cause and fix
-------------

**Skew.** In runs 18 and 19 one SRAM clock pin in each cell arrived 31 to
34 ps before its leaf and set the skew (``u_dl2`` in ``cfr_pool8``, 53.7 ps at
SS; ``u_dl1`` in ``cfr``, 46.4 ps). The clock tree stage hangs each SRAM's
clock gate on the tree net within 50 um that brings the macro pin nearest the
arrival at its leaf. The tree's levels lie about 55 ps apart at SS and the
gate adds about 40 ps of its own, so a net one level above the leaves left the
pin about 30 ps early and a leaf left it late, which counts double. Which of
the two came nearer depended on the placement. The stage now also tries a
chain of one to three SLVT buffers (``BUFx2`` or ``BUFx4f``) between the gate
and each of the two nets that leave the pin early by the least, and keeps the
connection with the smallest miss at SS and FF.

.. code-block:: text

   SRAM u_cfr.u_dl2.u_sram.u_macro: gate clocked from clknet_leaf_8_dsp_clk through 2 delay buffers,
     20 connections tried; macro pin at 209.5 ps (SS) and 130.1 ps (FF), leaf at 208.0 and 139.8 ps

On the routed layouts every SRAM pin now lies inside the registers' arrivals
at SS, and at FF at most 1.2 ps before the earliest register, so the skew is
set by the register leaves:

=============  =====  ==================  ==================  ==============
cell           run    registers at SS     SRAM pins at SS     skew SS, FF
=============  =====  ==================  ==================  ==============
``cfr``        19     n/a                 from 189.4 ps       46.4, 34.2 ps
``cfr``        21     208.3 to 233.3 ps   210.4 to 220.8 ps   25.0, 18.8 ps
``cfr_pool8``  18     n/a                 from 174.5 ps       53.7, 34.6 ps
``cfr_pool8``  22     211.2 to 243.4 ps   213.0 to 223.7 ps   32.2, 23.7 ps
=============  =====  ==================  ==================  ==============

The worst hold slack at FF stays near +10 ps, because the hold repair stops
at its margin of 10 ps. The smaller skew shows in the hold repair cells
instead: 1,778 against 1,880 on ``cfr``.

**Crossing copies.** The clock tree stage copies the gates of each clock
crossing so that hold repair for the domain's own logic never delays the
bounded crossing wire. It copied only the worst path into each capturing
register. On the derivative's new placement a held address bit of the bridge
reached its copied AO32 through a side input behind six hold buffers, and the
crossing kept 33.5 ps of its 1,017 ps in ``shift`` at SS at the clock tree
stage:

.. code-block:: text

   u_cfr.u_apb.held_addr[6]$_DFFE_PP_/QN -> hold12243 ... hold12248 (HB4xp67)
     -> u_cfr.u_apb._0375_ (INVx1) -> u_cfr.u_apb._0463__crossing (AO32x1) -> bus_addr[6]/D
   951.1 data arrival, 1017.2 max_delay, 33.5 slack (MET)

Every gate on any path from the other clock to the capturing register is now
copied, and the copies feed each other. The stage copies 155 gates for 81
crossing sinks, and the worst ``shift`` setup at SS on the routed layouts is
+749.2 ps on ``cfr`` (a held address bit) and +735.4 ps on ``cfr_pool8`` (a
held write data bit).

**Bump alignment.** Run 18 was signed off at the alignment farther from
``u_dl1``, while its mirror read 0.07 mV more. Each cell's alignments were run
again on the new layouts, each as an ``ir`` run of its own (``-D
bumps=build/CELL/bumps/NAME.toml``, two threads, 14 to 23 minutes each). On
both layouts the alignment of the sign-off configuration reads the most drop
of all rails and alignments, so each cell is signed off there. The tables
follow under Bump alignments.

**Equivalence.** The routed netlists of runs 18 and 19 were not proved against
the RTL. ``make signoff`` now runs ``make equivalence-routed`` after the
project's own checks, which proves ``build/CELL/finish/CELL.v`` with the
equivalence checker. It proved run 21's routed netlist in 83 s and run 22's
in 54 s, with the crossing copies, the delay buffers and the spare cells
in.

**Test strength.** The ``CNT_SAT`` chain of ``clear_datapath`` met one
saturated sample a window on the derivative against three on ``cfr``. The
derivative's case now has a near full-scale sample 7 in each window, whose
own peak finds no generator and which the pulses on either side drive into
saturation, so the chain counts three a window, two of them in one cycle, and
its 113 reads add up to 375 as on ``cfr``. The case generator refuses a
``clear_datapath`` case that counts fewer.

**Release field.** ``CAP[31:24]`` reads 0x03 in both cells, so software can
tell release 2.1 from release 2.0, which has the faults listed in the
integration notes' errata. Every case of both cells was generated again. Only
the ``CAP`` reads moved in ``cfr``'s cases, and the bench and the gating bench
passed on both cells.

Sign-off
--------

Run 21, ``cfr``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 538 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1776 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=75177 die_area_um2=23291 core_area_um2=21973 cell_area_um2=11841
            wire_length_um=4.8567e+05 power_mw=35.422 setup_slack_ns=0.018943 hold_slack_ns=0.01001 ...
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 22, ``cfr_pool8``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 447 s
   PASS  ir           2 of 2 items passed, 886 s
   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=80511 die_area_um2=24877 core_area_um2=23515 cell_area_um2=12618
            wire_length_um=5.133e+05 power_mw=37.536 setup_slack_ns=0.033809 hold_slack_ns=0.00949 ...
   SIGNOFF PASS cfr_pool8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every goal holds, the derivative's outline goal among them (24,877 um2, at
most 24,877). The project's own checks passed on both layouts: the floorplan,
the loop slack placed and routed, the SLVT share, the clock tree, the
utilization, the scan shift through all sixteen chains, the hold cell count,
the four-state check and the equivalence of the routed netlist. The hand-off
views of both modes were written and passed ``check-handoff`` and
``check-models`` in each cell.

Before and after
----------------

================================  ===============  ===============  ===============  ===============
figure                            ``cfr`` run 19   ``cfr`` run 21   ``cfr_pool8``    ``cfr_pool8``
                                                                    run 18           run 22
================================  ===============  ===============  ===============  ===============
setup at SS, hold at FF           +27.7, +9.2 ps   +18.9, +10.0 ps  +32.7, +9.7 ps   +33.8, +9.5 ps
setup in ``shift`` at SS          +718.9 ps        +749.2 ps        +732.9 ps        +735.4 ps
loop slack placed, SS and FF      +179.9, +595.0   +140.5, +530.0   +189.1, +568.7   +177.8, +563.1
loop slack routed, SS and FF      +240.9, +625.4   +252.8, +628.9   +262.6, +626.8   +271.0, +630.1
latest sink and skew at SS        235.8, 46.4 ps   233.3, 25.0 ps   237.4, 53.7 ps   243.4, 32.2 ps
latest sink and skew at FF        151.2, 34.2 ps   147.5, 18.8 ps   148.7, 34.6 ps   154.0, 23.7 ps
hold cells                        1,880            1,778            1,738            1,790
timing repair cells               3,659            4,043            3,853            4,213
cell area, utilization            11,926 um2,      11,841 um2,      12,634 um2,      12,618 um2,
                                  61.5%            61.2%            60.5%            60.5%
wire length                       501,641 um       485,670 um       518,900 um       513,300 um
SLVT share                        23.9%            26.2%            24.0%            23.9%
workload power                    35.56 mW         35.42 mW         37.74 mW         37.54 mW
IR drop, VDD and VSS              1.54%, 1.02%     1.54%, 0.78%     1.46%, 0.71%     1.46%, 0.74%
synthesized cells                 75,393           75,177           80,257           80,511
================================  ===============  ===============  ===============  ===============

Loop slack, clock tree, hold cell and utilization figures come from the
project's own checks on each run's layout, the others from the whole
sign-off. The synthesized netlists differ from runs 18 and 19 although only
the release field changed, because synthesis maps the changed constant and
its logic differently. The timing repair cells rose by 384 on ``cfr``, spread
over the predictors and the solver.

The tightest setup path of ``cfr`` at SS now runs from ``u_pred1.nco_freq[0]``
into the NCO's phase accumulator (+18.9 ps, against +27.7 ps in run 19); it
was the composite sum in run 19. Both stay within the period with the
uncertainty and OCV.

Bump alignments
---------------

Each row is an ``ir`` run of its own on the layout of its run; the first row of
each table is the alignment of the sign-off configuration, which reads the most
drop of every rail and alignment in both cells.

.. list-table:: ``cfr``, run 21
   :header-rows: 1
   :widths: 28 16 12 22 22

   * - alignment
     - VDD bump offset (um)
     - bumps on the die (VDD, VSS)
     - VDD drop
     - VSS drop
   * - VDD farthest from ``u_dl1``, signed off
     - +7.6, -23.0
     - 6, 12
     - 10.8 mV, 1.536%, at ``u_dl1``
     - 5.5 mV, 0.78%
   * - VDD farthest from ``u_dl2``
     - -7.4, -23.0
     - 6, 12
     - 10.1 mV, 1.443%, at ``u_dl2``
     - 5.5 mV, 0.79%
   * - VSS farthest from ``u_dl1``
     - -20.2, +2.0
     - 12, 6
     - 4.9 mV, 0.70%
     - 8.8 mV, 1.26%, next to ``u_dl1``
   * - VSS farthest from ``u_dl2``
     - +20.2, +2.0
     - 12, 6
     - 5.0 mV, 0.71%
     - 8.3 mV, 1.18%, at ``u_dl2``
   * - VDD farthest from ``u_krn0``
     - +11.6, -18.8
     - 12, 12
     - 6.2 mV, 0.89%
     - 6.0 mV, 0.85%
   * - VDD farthest from ``u_lag``
     - +22.4, +6.2
     - 12, 9
     - 5.4 mV, 0.77%
     - 6.5 mV, 0.93%
   * - grid centred on the die
     - -12.5, -12.5
     - 12, 12
     - 7.0 mV, 1.01%
     - 6.2 mV, 0.88%

.. list-table:: ``cfr_pool8``, run 22
   :header-rows: 1
   :widths: 28 16 12 22 22

   * - alignment
     - VDD bump offset (um)
     - bumps on the die (VDD, VSS)
     - VDD drop
     - VSS drop
   * - VDD farthest from ``u_dl1``, signed off
     - +5.5, -25.0
     - 6, 12
     - 10.2 mV, 1.457%, at ``u_dl1``
     - 5.2 mV, 0.74%
   * - VDD farthest from ``u_dl2``
     - -5.0, -25.0
     - 6, 12
     - 10.1 mV, 1.446%, at ``u_dl2``
     - 5.2 mV, 0.74%
   * - VSS farthest from ``u_dl1``
     - -22.0, 0.0
     - 12, 6
     - 4.7 mV, 0.67%
     - 8.1 mV, 1.16%, at ``u_dl1``
   * - VSS farthest from ``u_dl2``
     - +22.5, 0.0
     - 12, 6
     - 4.8 mV, 0.68%
     - 7.8 mV, 1.12%, at ``u_dl2``
   * - VDD farthest from ``u_krn0``
     - +10.0, -19.0
     - 12, 12
     - 6.6 mV, 0.94%
     - 5.3 mV, 0.76%
   * - VDD farthest from ``u_lag``
     - -25.0, +8.0
     - 12, 9
     - 5.8 mV, 0.83%
     - 7.2 mV, 1.03%
   * - grid centred on the die
     - -12.5, -12.5
     - 12, 12
     - 5.9 mV, 0.85%
     - 5.8 mV, 0.83%

A first attempt ran all fourteen ``ir`` runs at once and the kernel stopped
six of them for want of memory; those six were run again three at a time and
are the rows given here.

Not checked
-----------

The hand-off views were written and checked from the flow's own extraction,
as in every release. The DRC deck ran on its own draw of the die's windows,
47 of 234 on ``cfr`` and 54 of 266 on ``cfr_pool8`` (as read again in run 23),
and release 1.0's 13 windows of ``cfr`` that no draw has reached stay
unchecked. Run 23 ran four more draws of each cell on the same layouts. The SRAMs are empty cells in the GDS. Power, IR drop and the
paths through the SRAMs rest on their typical-only views and are estimates.
