Greenstone-CFR integration notes
================================

Each transmit branch of the SoC holds one ``cfr`` block. It takes its carriers
from the channel filters on its west edge and hands them to the digital
upconverter on its east edge, with a fixed delay of L = 631 ``dsp_clk`` cycles.
Settings reach it over APB, and a slot strobe from the SoC's slot timer says
when they apply. The ports and registers are described in *Greenstone-CFR
interface*, and the function and budgets in *Greenstone-CFR specification*.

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
routed tree is shorter.
The table compares the routed ``dsp_clk`` tree of run 7, with the flow's own
extraction, against that 350 ps.

======  ==========  ========  ===========================
Corner  Insertion   Skew      Earlier than 350 ps by
======  ==========  ========  ===========================
SS      194.2 ps    24.9 ps   155.8 ps
FF      123.6 ps    21.8 ps   226.4 ps
======  ==========  ========  ===========================

You should balance the block's ``dsp_clk`` pin in the SoC's tree with these
insertion delays, so that the block's registers and the neighbours' are
clocked together. If the pin is balanced as a 350 ps sink instead, the block's
edge comes early by the difference. The channel filter then loses that much of
its 400 ps input budget, and the upconverter's capture registers need that
much more hold margin on ``m_axis``. The whole sign-off run on run 7 read a
mean ``dsp_clk`` arrival of 194.7 ps at SS and 124.0 ps at FF at the port
registers, on its own extraction.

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
directions, with the two rails offset by 25 um. Each bump is a 16 um pad that
connects to every M9 strap of its rail beneath it. M8 and M9 belong to the
SoC's mesh. The block draws its straps on them every 10.8 um, out to the die
edge, and routes signals on M2 to M7 only. The block
keeps its static IR drop at or below 3% of the supply on each rail, from the
pads down. The drop in the bumps, the package and the mesh above the pads is
the SoC's and adds to it.

One block draws 49.4 mW on the testbench's workload, and its worst static drop
at that power is 2.75% on VDD and 2.10% on VSS (run 7). Eight blocks draw about
0.40 W. Both figures are estimates, because the SRAM views are typical only.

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
- Bumps and a power mesh as described under Power.
- ``scan_en`` held low in functional operation.

The hand-off views are GDS, LEF, the netlist, SPEF, the SDC and Liberty models
at SS and FF. The SRAM macros have typical views only, so the block's timing
figures that pass through them are estimates. The kit has no layout for them
either, so they are empty cells in the GDS (runs 3 to 7), and their layout
must be merged in at the SoC level.
