Greenstone-CFR integration notes
================================

Each transmit branch of the SoC holds one ``cfr`` block. It takes its carriers
from the channel filters on its west edge and hands them to the digital
upconverter on its east edge, with a fixed delay of L = 631 ``dsp_clk`` cycles.
Settings reach it over APB, and a slot strobe from the SoC's slot timer says
when they apply. The ports and registers are described in *Greenstone-CFR
interface*, and the function and budgets in *Greenstone-CFR specification*.

These notes go with release 1.0, whose sources are commit 7e6d9d6, and with
release 1.1, whose sources are commit ce5c6f7, a metal-only change of release
1.0 described under Release 1.1 and released by run 12. Release
1.0's release run, run 10, rebuilt the layout from a fresh clone, and every
figure below names the run that measured it. Run 10's layout is identical to
run 9's, so the figures of either hold for release 1.0.

Restarting the upconverter's NCOs
---------------------------------

The block rotates each carrier by its own NCO to predict the composite, so the
upconverter must run its carrier NCOs in step with the block's, or the peaks
are predicted on a signal that is never transmitted. The block's NCO phase is
tied to the sample. At a marked sample m_s, carrier c has phase ``OFFSET_c``,
and the phase advances by ``FREQ_c`` on each ``dsp_clk`` cycle after it (one
composite sample at 983.04 MHz). One LSB of ``FREQ_c`` is 983.04 MHz / 2^24 =
58.59375 Hz, and a positive word turns the carrier towards positive
frequencies.

The upconverter must set each carrier's phase to ``OFFSET_c`` at the output
beat of the marked sample, which leaves ``m_axis`` L = 631 cycles after the
input beat of that sample. The specification derives this latency, and the
testbench measures 631 cycles for every beat in each of its ten runs, so the
restart offset is a constant. If you drive ``slot_strobe`` in the same cycle as a
beat, that beat is the marked sample, and the restart falls exactly 631 cycles
after the strobe. A strobe between beats marks the next beat instead. The
upconverter's own interpolation delay is added on its side.

A strobe is ignored when it comes less than 1024 cycles (128 samples) after the
previous accepted strobe, or before 128 samples have been produced since
reset. An ignored strobe marks nothing, so the upconverter must not restart
for it. Space the strobes at least 1024 cycles apart, and give the first one
after reset at least 1024 cycles after the first beat.

Two events restart the NCOs without a strobe:

- After ``dsp_rst_n`` every setting is 0. You must program the block again and
  strobe, and the upconverter restarts on that marked sample.
- After a realignment (``CNT_REALIGN`` increments), sample 0 of the new
  alignment restarts each NCO at its committed offset. It is the first output
  beat after ``m_axis_tvalid`` has been low for longer than eight cycles. The
  upconverter can restart on that beat, or you can strobe again.

Bringing the block up
---------------------

1. Release ``presetn`` and ``dsp_rst_n`` with both clocks running, and start
   the carrier beats.
2. Load the kernels and the lag table. The block is idle after reset, so the
   tables are open.
3. Write the frequency words, offsets, shares, thresholds and ``LAMBDA``, and
   1 to ``CTRL.ENABLE``. Read one of them back to be sure that the writes have
   arrived.
4. Wait until ``STATUS.MARK_BUSY`` reads 0, then strobe. The strobe takes every
   setting, because CFR was off before it.

The lag table is computed by your software from the kernels, the shares and
the frequency words. Whenever any of them changes, you must load a new table,
with CFR off.

In operation, each accepted strobe applies the staged thresholds, ``LAMBDA``
and ``CTRL`` from its marked sample on, in both passes. A write made after a
strobe waits in the staged registers for the next one, so you can prepare the
next slot's settings as soon as the strobe has been given.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - clock
     - frequency
     - what the SoC provides
   * - ``dsp_clk``
     - 983.04 MHz
     - an edge at the block's pin that is balanced with the neighbours'
       registers, as below
   * - ``pclk``
     - 125 MHz
     - any phase, asynchronous to ``dsp_clk``

Both clocks must run while their resets are asserted. In scan shift both run
at 100 MHz.

The neighbours are assumed to reach their registers 350 ps after their clock
pins, which is also the specification's limit for the block. The block's
routed tree is shorter. The table compares the routed ``dsp_clk`` tree of run 9,
with the flow's own extraction, against that 350 ps.

======  ==========  ========  ===========================
Corner  Insertion   Skew      Earlier than 350 ps by
======  ==========  ========  ===========================
SS      200.2 ps    21.8 ps   149.8 ps
FF      127.8 ps    20.3 ps   222.2 ps
======  ==========  ========  ===========================

You should balance the block's ``dsp_clk`` pin in the SoC's tree with these
insertion delays, so that the block's registers and the neighbours' are
clocked together. If the pin is balanced as a 350 ps sink instead, the block's
edge comes early by the difference. The channel filter then loses that much of
its 400 ps input budget, and the upconverter's capture registers need that
much more hold margin on ``m_axis``. The whole sign-off run on run 9 read a
mean ``dsp_clk`` arrival of 200.2 ps at SS and 128.1 ps at FF at the 163 port
registers, on its own extraction, with none more than 9.4 ps from the mean.
The Liberty models carry the same insertion as their clock tree paths.

Resets
------

``dsp_rst_n`` and ``presetn`` are asynchronous and active low, and you may
assert either alone. Hold each low for at least four cycles of its own clock.
The reset takes effect four edges after it is sampled low and ends four edges
after it is sampled high. A ``dsp_rst_n`` alone clears settings and counters
but keeps the tables. APB transfers during it, and for a few ``pclk`` cycles
after it, complete with ``apb_pslverr`` (see *Greenstone-CFR interface*,
section Where requests meet). A ``presetn`` alone disturbs neither the carriers
nor the settings.

Port budgets
------------

The budgets below are the delays that the SoC may use outside the block. They
count from the mean arrival of the clock at the block's registers. Once the
block's ``dsp_clk`` pin is balanced as section Clocks gives, the launch and
capture edges meet at the ports and no retiming stage is needed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - clock
     - budget
     - meaning
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - dsp_clk
     - 400 ps
     - input valid at the pin at most 400 ps after the clock edge
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - dsp_clk
     - 450 ps
     - time left for the wire and the upconverter's capture
   * - ``slot_strobe``
     - dsp_clk
     - 500 ps
     - input valid at the pin at most 500 ps after the clock edge
   * - APB inputs and outputs
     - pclk
     - 4 ns
     - half of the ``pclk`` period on each side
   * - every port in scan shift
     - both
     - 2 ns
     - at 100 MHz
   * - ``dsp_rst_n``, ``presetn``
     - none
     - bounded
     - asynchronous, limited by a maximum delay

Each input is timed with a ``BUFx2_ASAP7_75t_R`` driver and each output with a
4 fF load.

Power
-----

The block expects the SoC to feed each rail through bumps every 50 um in both
directions, with the two rails offset by 25 um in both. Each bump is a 16 um
pad that connects to every M9 strap of its rail beneath it. M8 and M9 belong
to the SoC's mesh. The block draws 1.6 um straps of each rail on them every
5.4 um, out to the die edge, and routes signals on M2 to M7 only. The block
keeps its static IR drop at or below 3% of the supply on each rail, from the
pads down. The drop in the bumps, the package and the mesh above the pads is
the SoC's and adds to it.

You may place each instance at any offset under the bump array. The block was
checked at the alignments that give the most drop, those with six bumps of one
rail on the die and the nearest bump farthest from an SRAM in a south corner
(*Greenstone-CFR specification*, section Bump alignment). The sign-off
configuration feeds the grid at the worst of them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - alignment (one VDD bump from the die centre)
     - VDD drop
     - VSS drop
     - run
   * - +7.6, -23.0 um, the worst, signed off
     - 2.36%
     - 1.04%
     - run 9, ``ir``
   * - -7.4, -23.0 um
     - 2.05%
     - 1.04%
     - run 9, ``ir``
   * - -20.2, +2.0 um
     - 0.99%
     - 1.92%
     - run 9, ``ir``
   * - +20.2, +2.0 um
     - 0.99%
     - 1.69%
     - run 9, ``ir``
   * - +11.6, -18.8 um
     - 1.06%
     - 1.09%
     - run 9, ``ir``
   * - +22.4, +6.2 um
     - 1.03%
     - 1.23%
     - run 9, ``ir``
   * - -12.5, -12.5 um, grid centred on the die
     - 1.28%
     - 1.08%
     - run 9, ``ir``

One block draws 49.5 mW on the testbench's workload (run 9, whole
sign-off), and eight draw about 0.40 W. The power and IR figures are
estimates, because the SRAM views are typical only.

Spare cells
-----------

The layout holds 864 spare cells for metal-only fixes after tape-out: 64
groups of twelve gates (two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one
each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and
``BUFx2``), a ``TIELOx1`` for each group and an ``SDFHx1`` scan flip-flop in
every second group, all RVT. The groups sit where the placed logic is
densest, so the predictors, the solver and the pool have the most
(``doc/images/cfr_spares.png``). Every input is tied low by the group's tie
cell and every output is open. The flip-flops are clocked from the ungated
``dsp_clk`` and are on no scan chain.

An ECO finds them by name: ``spare_gNN_KIND_M``, with ``KIND`` one of ``inv``,
``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``ao22``,
``buf`` and ``sdff``. ``get_cells spare_*_nor2_*`` lists the NOR gates, and
the instance's location gives the nearest group. The gates and tie cells carry
``dont_touch`` in the database, which the ECO script clears on the cells it
rewires. To use a gate, disconnect its inputs from ``spare_gNN_tie`` and
connect them and its output to the logic, then reroute the changed nets. The
kit has no multiplexer cell, so use an ``AO22x1`` with one of the group's
inverters on the select.

Release 1.1
-----------

Release 1.1 changes what software reads in two places, as *Greenstone-CFR
interface* lists under Differences from release 1.0: a clearing write keeps
the events of its own cycle, and ``CAP[31:24]`` reads 0x01. Software should
tell the releases apart by that field. It is made from release 1.0's routed
layout by rewiring spare cells, so every cell, the placement, the clock tree,
the outline and the pins are those of release 1.0, and only metal and via
shapes differ.

Take these views of release 1.1 from ``build/eco1/handoff/`` (``make
eco1-handoff``), in place of release 1.0's:

- ``cfr.gds``, with the changed wiring.
- ``cfr.v``, the netlist, in which 73 spares now drive logic.
- ``cfr_ss.spef`` and ``cfr_ff.spef``.
- the four Liberty models, whose arcs moved by the extraction of the new
  wires only.
- ``cfr.lef``. Its pins and outline are release 1.0's, pin for pin, and only
  the obstructions follow the new wiring, so it drops into the same place in
  the floorplan.

The SDC of both modes is release 1.0's, apart from the register that
``at_mean_arrival`` takes as the reference pin of the port budgets. No port,
clock or budget changes. In run 11 the workload power read 49.47 mW against
49.47 mW, the drop 2.36% of VDD at the worst bump alignment as before (both
estimates), ``dsp_clk`` insertion 233.6 ps with 23.8 ps of skew at SS, and
setup and hold moved by less than 0.5 ps, so the integration figures above
hold for release 1.1 too.

The change rewired 73 spares, as counted here by kind.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14

   * - kind
     - in all
     - used
     - left
   * - ``INVx2``
     - 128
     - 20
     - 108
   * - ``NAND2x1``
     - 128
     - 7
     - 121
   * - ``NOR2x1``
     - 128
     - 12
     - 116
   * - ``AOI21x1``
     - 64
     - 2
     - 62
   * - ``OAI21x1``
     - 64
     - 14
     - 50
   * - ``AOI22x1``
     - 64
     - 0
     - 64
   * - ``OAI22x1``
     - 64
     - 0
     - 64
   * - ``AO22x1``
     - 64
     - 9
     - 55
   * - ``BUFx2``
     - 64
     - 9
     - 55
   * - ``SDFHx1``
     - 32
     - 0
     - 32

The used spares lie in groups 11, 13 and 20 to 30 around the register file,
33 and 39 to 41 along the saturation flags' way, and 50 and 51 next to the
second delay line's flags. A later ECO in the register file will find the
nearest groups partly used and should look one group further out. Each spare
used, with the place of its origin and the net that it now drives (``make
eco1`` writes the same list to ``build/eco1/plan/spares_used.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 26 24 10 10 30

   * - spare
     - cell
     - x (um)
     - y (um)
     - drives
   * - ``spare_g11_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 45.52
     - 77.22
     - ``eco1_solver_worst_1_d``
   * - ``spare_g11_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 41.20
     - 77.49
     - ``eco1_count_peaks1_0_old_n``
   * - ``spare_g11_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 41.58
     - 77.22
     - ``eco1_count_peaks1_1_old_n``
   * - ``spare_g11_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 43.42
     - 77.49
     - ``eco1_count_dropped_1_d``
   * - ``spare_g13_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 44.60
     - 91.53
     - ``eco1_solver_worst_2_d``
   * - ``spare_g13_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 41.15
     - 91.80
     - ``eco1_cadence_clear_n``
   * - ``spare_g13_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 43.09
     - 91.53
     - ``eco1_count_cadence_0_d``
   * - ``spare_g20_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 52.38
     - 55.08
     - ``eco1_peaks1_clear_n``
   * - ``spare_g20_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 54.49
     - 55.08
     - ``eco1_count_peaks2_1_d``
   * - ``spare_g21_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 66.85
     - 58.86
     - ``eco1_tap_0125``
   * - ``spare_g21_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 62.37
     - 59.40
     - ``eco1_count_peaks2_1_old_n``
   * - ``spare_g21_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 62.59
     - 59.40
     - ``eco1_peaks2_clear_n``
   * - ``spare_g21_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 64.48
     - 59.13
     - ``eco1_count_peaks1_2_d``
   * - ``spare_g22_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 54.70
     - 74.25
     - ``eco1_solver_worst_0_d``
   * - ``spare_g22_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 54.92
     - 73.71
     - ``eco1_tap_0126``
   * - ``spare_g22_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 51.03
     - 74.52
     - ``eco1_count_dropped_1_old_n``
   * - ``spare_g22_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 51.52
     - 74.79
     - ``eco1_count_cadence_0_old_n``
   * - ``spare_g22_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 52.06
     - 73.98
     - ``eco1_peaks1_clear``
   * - ``spare_g22_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 52.43
     - 74.25
     - ``eco1_peaks2_clear``
   * - ``spare_g22_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 53.19
     - 74.25
     - ``eco1_count_peaks1_0_d``
   * - ``spare_g23_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 66.26
     - 81.00
     - ``eco1_count_realign_0_d``
   * - ``spare_g23_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 67.07
     - 81.00
     - ``eco1_tap_u_pred1_01811``
   * - ``spare_g23_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 62.80
     - 81.54
     - ``eco1_dropped_clear_n``
   * - ``spare_g23_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 62.69
     - 81.27
     - ``eco1_count_peaks1_2_old_n``
   * - ``spare_g23_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 63.88
     - 81.54
     - ``eco1_realign_clear``
   * - ``spare_g23_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 63.77
     - 81.27
     - ``eco1_cadence_clear``
   * - ``spare_g23_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 65.02
     - 81.54
     - ``eco1_count_peaks1_1_d``
   * - ``spare_g24_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 55.62
     - 103.41
     - ``eco1_solver_worst_4_d``
   * - ``spare_g24_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 51.68
     - 103.14
     - ``eco1_solver_worst_6_old_n``
   * - ``spare_g24_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 51.89
     - 103.14
     - ``eco1_solver_worst_7_old_n``
   * - ``spare_g24_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 52.16
     - 102.87
     - ``eco1_worst_clear_n``
   * - ``spare_g24_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 53.08
     - 103.14
     - ``eco1_worst_load``
   * - ``spare_g24_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 53.84
     - 103.14
     - ``eco1_solver_worst_6_d``
   * - ``spare_g25_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 66.53
     - 105.30
     - ``eco1_solver_worst_5_d``
   * - ``spare_g25_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 63.88
     - 105.57
     - ``eco1_cap_hit_n``
   * - ``spare_g25_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 64.21
     - 105.57
     - ``eco1_cap_busy``
   * - ``spare_g25_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 65.02
     - 105.30
     - ``eco1_count_dropped_2_d``
   * - ``spare_g26_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 60.37
     - 112.86
     - ``eco1_bus_rdata_24_d``
   * - ``spare_g26_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 60.53
     - 113.13
     - ``eco1_tap_2348``
   * - ``spare_g26_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 56.59
     - 112.59
     - ``eco1_worst_load_n``
   * - ``spare_g26_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 57.78
     - 112.32
     - ``eco1_cap_read``
   * - ``spare_g26_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 57.94
     - 112.59
     - ``eco1_solver_worst_7_d``
   * - ``spare_g27_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 84.51
     - 46.44
     - ``eco1_count_sat_0_d``
   * - ``spare_g27_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 81.22
     - 46.71
     - ``eco1_count_sat_1_old_n``
   * - ``spare_g27_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 81.43
     - 46.71
     - ``eco1_sat_two_up``
   * - ``spare_g27_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 81.76
     - 46.71
     - ``eco1_sat_two_n``
   * - ``spare_g27_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 82.08
     - 46.71
     - ``eco1_sat_neither``
   * - ``spare_g27_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 83.16
     - 46.71
     - ``eco1_count_sat_1_d``
   * - ``spare_g28_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 77.60
     - 66.42
     - ``eco1_tap_1972``
   * - ``spare_g28_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 73.06
     - 66.42
     - ``eco1_count_peaks2_0_old_n``
   * - ``spare_g28_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 73.71
     - 66.42
     - ``eco1_count_peaks2_2_old_n``
   * - ``spare_g28_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 74.74
     - 66.42
     - ``eco1_sat_clear``
   * - ``spare_g28_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 75.38
     - 66.42
     - ``eco1_count_peaks2_0_d``
   * - ``spare_g29_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 86.51
     - 75.06
     - ``eco1_count_peaks2_2_d``
   * - ``spare_g30_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 80.14
     - 88.83
     - ``eco1_solver_worst_3_d``
   * - ``spare_g30_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 80.62
     - 88.83
     - ``eco1_tap_1967``
   * - ``spare_g30_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 75.87
     - 88.29
     - ``eco1_count_dropped_2_old_n``
   * - ``spare_g30_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 76.09
     - 88.29
     - ``eco1_count_dropped_0_old_n``
   * - ``spare_g30_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 77.11
     - 88.29
     - ``eco1_dropped_clear``
   * - ``spare_g30_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 77.87
     - 88.56
     - ``eco1_count_dropped_0_d``
   * - ``spare_g33_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 99.58
     - 50.76
     - ``eco1_count_sat_2_old_n``
   * - ``spare_g33_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 99.90
     - 50.22
     - ``eco1_sat_clear_n``
   * - ``spare_g33_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 100.01
     - 49.95
     - ``eco1_sat_all_n``
   * - ``spare_g33_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 100.44
     - 50.22
     - ``eco1_sat_mixed_n``
   * - ``spare_g33_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 101.20
     - 50.22
     - ``eco1_count_sat_2_d``
   * - ``spare_g39_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 132.19
     - 22.14
     - ``eco1_tap_0124``
   * - ``spare_g40_aoi21_0``
     - ``AOI21x1_ASAP7_75t_R``
     - 120.80
     - 43.74
     - ``eco1_sat_parity``
   * - ``spare_g40_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 119.83
     - 43.20
     - ``eco1_sat_both_ab``
   * - ``spare_g40_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 120.15
     - 43.20
     - ``eco1_sat_both_cd``
   * - ``spare_g41_aoi21_0``
     - ``AOI21x1_ASAP7_75t_R``
     - 130.73
     - 39.42
     - ``eco1_sat_pair_ab``
   * - ``spare_g41_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 130.57
     - 39.96
     - ``eco1_sat_parity_nor``
   * - ``spare_g50_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 147.91
     - 40.50
     - ``eco1_tap_0121``
   * - ``spare_g51_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 150.39
     - 45.90
     - ``eco1_tap_0122``

The ECO rerouted 154 nets, and the router moved the wiring of 3 neighbouring
nets, so 157 nets changed. Their shapes changed on M1 to M7 and V1 to V6
(``build/eco1/finish/layers.rpt``), so those are the masks that release 1.1
changes. M8, M9, V7, V8 and every base layer are release 1.0's.

What the SoC must provide
-------------------------

- ``dsp_clk`` and ``pclk`` as above, both running through reset, with the
  block's ``dsp_clk`` pin balanced for its measured insertion delay.
- Input beats every eight cycles, at one constant phase. A beat at another
  phase is dropped, and four in a row at a new phase realign the block.
- A slot strobe with at least 1024 cycles between strobes, driven in the same
  cycle as a beat.
- Upconverter NCOs that use the block's frequency words and offsets and
  restart 631 cycles after the marked beat.
- Software that computes and loads the kernels and the lag table, and changes
  frequency words, offsets, shares and tables only with CFR off.
- Bumps and a power mesh as described under Power, at any alignment.
- The layout of the five SRAMs, merged into the GDS at the SoC level. The
  block's GDS holds them as empty cells.
- ``scan_en`` held low in functional operation.

The views that you integrate are described under Hand-off views.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout into
``build/handoff/``. It reads what the flow left in ``build/finish/`` and stops
if the layout has not been finished, and it runs ``make check-handoff`` and
``make check-models`` on what it wrote.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - file
     - mode
     - corner
     - what it rests on
   * - ``cfr.gds``
     - both
     - none
     - the finished layout, in which the SRAMs are empty cells
   * - ``cfr.lef``
     - both
     - none
     - an abstract of the routed layout, with pins and obstructions
   * - ``cfr.v``
     - both
     - none
     - the routed netlist, with the tree, repair and port buffers
   * - ``cfr_ss.spef``, ``cfr_ff.spef``
     - both
     - SS, FF
     - the flow's extraction of the routed wires
   * - ``cfr_func.sdc``, ``cfr_shift.sdc``
     - func, shift
     - SS
     - the mode's constraints, with every value written out
   * - ``cfr_func_ss.lib``, ``cfr_func_ff.lib``
     - func
     - SS, FF
     - the routed netlist and its extraction under ``cfr_func.sdc``
   * - ``cfr_shift_ss.lib``, ``cfr_shift_ff.lib``
     - shift
     - SS, FF
     - the routed netlist and its extraction under ``cfr_shift.sdc``

The kit has no layout for the SRAMs, so they are empty cells in the GDS, and
their layout must be merged in at the SoC level.

The SDC views read as plain SDC and need no script of the sign-off command.
Their port budgets count from the clock arrival at one named register, the one
nearest the mean arrival at SS, and serve both corners. Each Liberty model was
written in a session of its own, with one corner's libraries loaded, so the
fast models hold the fast delays. The library is named after the mode and
corner (``cfr_func_ss``), and the cell is ``cfr`` in every one.

In ``func`` the scan ports are cut, so the func models hold no arc on
``scan_in`` or ``scan_out``. Time scan shift at 100 MHz with the shift models,
in which every scan port has its arcs.

The models were written without the SDC's input driver
(``BUFx2_ASAP7_75t_R``), which would otherwise be counted into every arc.
Your own drivers take its place. The models also hold the clock insertion of
each clock input as a clock tree path, which you can use to balance the
block's clock pins.

The clock-to-output arcs are nominal, so you must apply your on-chip
variation derate to them as to any cell. The block is signed off with 5%. The
setup and hold arcs of the inputs already contain the block's own derate. The
SRAM views are typical only, so any figure that rests on a path through an
SRAM is an estimate. No port's worst path passes through one on the current
layout.

``dsp_rst_n`` and ``presetn`` are bounded in the SDC by a maximum delay to the
first synchronizer stage that ignores the clock latency. A Liberty check
always counts from the clock pin, so the models hold this bound as a setup arc
that contains the latency from the clock pin to that stage (172 ps for
``dsp_rst_n`` at SS, measured on run 8's layout). Time these inputs against the models as clocked inputs.
A bound that ignores the latency, applied to the model, would come out
optimistic by that latency.

Checking the models
-------------------

``make check-models`` compares each model with the timing of the routed block
in its own mode and corner, in two sessions. The first times the routed
netlist with the corner's SPEF and the mode's SDC, with one corner loaded and
the clocks propagated. The second times the model in a top that holds only the
block, with the same clocks, uncertainties, input drivers, loads, derates and
port delays. A port delay that counts from a register inside the block is
restated from the clock edge with that register's arrival in the first
session: the late arrival launches an input at setup and the early one at
hold, and the other way round for an output's capture. The false paths are
left out of the second session, so that an arc which the block cuts but the
model holds shows up. Credit for a clock path that a port shares with its
reference register is turned off in both sessions, because the SoC's registers
share no clock path with the model's arcs.

For every port, the check compares the worst setup slack and the worst hold
slack of the two sessions. For an input these stand for its setup and hold
requirement, and for an output for its longest and shortest clock-to-output
delay. For the two reset inputs, the first session adds the latency from the
clock port's first load to the capturing register, as described under
Hand-off views. The check fails on a port that is timed in one session but not
in the other, on a difference beyond the tolerance, on a missing view, on a
session that stops, and on a figure that it cannot read. ``make
test-check-models`` drops the arcs of ``m_axis_tdata[0]`` from a copy of the
func SS model and adds 25 ps to the setup arcs of ``s_axis_tdata[5]``, and
requires the check to fail on both.

Tolerance
~~~~~~~~~

The two sessions time the same netlist and wires, so they differ only where
the model simplifies the block. Three causes remain:

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - cause
     - bound
     - largest
   * - interpolation in the model's tables
     - Linear interpolation between two table points is off by at most
       h\ :sup:`2` \|f''\| / 8. Over the slews that the ports see (up to 80 ps),
       this is at most 0.65 ps along each slew axis of the check tables. Along
       the load axis of the clock-to-output tables, up to 12 fF, it is 1.4 ps at
       SS. A check arc has two slew axes, and a clock-to-output arc one slew and
       one load axis.
     - 1.9 ps
   * - the port's wire
     - The model sees the wire between a port and its buffer as a lumped
       capacitance, and the block as a resistive line. The driver's delay can
       differ by up to the wire's own delay, about R C / 2. The longest timed
       port wire is that of ``s_axis_tvalid`` (1.0 kOhm, 6.0 fF).
     - 3.0 ps
   * - the clock port's wire
     - The same for the clock input at which the model's arcs start. The
       longer one is that of ``pclk`` (0.35 kOhm, 2.3 fF).
     - 0.4 ps

The three add up to 5.3 ps. The check allows 8 ps for every setup and hold
slack. The 2.7 ps left cover a port wire up to a third longer than that of
``s_axis_tvalid`` on a later layout, and a model that is off by more than the
hold uncertainty of ``dsp_clk`` (8 ps) fails.

Results
~~~~~~~

The figures below come from ``make handoff`` on the routed layout of run 9.
Every difference is the model's slack less the block's, and the largest of
each bus is given. The port and clock wires that the tolerance names were
measured on run 8's layout, on which the check gave the same largest
difference of 1.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - view
     - timed ports
     - largest setup difference
     - largest hold difference
   * - func SS
     - 212
     - -1.6 ps (``apb_prdata``)
     - -0.8 ps (``apb_prdata``)
   * - func FF
     - 212
     - -0.9 ps (``apb_prdata``)
     - +0.4 ps (``s_axis_tvalid``)
   * - shift SS
     - 244
     - -1.6 ps (``apb_prdata``)
     - +1.2 ps (``scan_in``)
   * - shift FF
     - 244
     - -1.6 ps (``scan_in``)
     - +1.1 ps (``scan_in``)

The other ports of the 247 data ports (``apb_paddr[0]`` and ``apb_paddr[1]``,
``scan_en``, and in func the scan ports) are timed in neither session. The
reset inputs agree within 0.7 ps once their latency is added. With the derate
left out of the model session, the outputs' slacks came out 17 to 48 ps too
good at SS while the inputs stayed within 1 ps. This shows that the
clock-to-output arcs are nominal and the check arcs are not.
