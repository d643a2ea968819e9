Greenstone-CFR integration notes
================================

Each transmit branch of the SoC holds one ``cfr`` block. It takes its carriers
from the channel filters on its west edge and hands them to the digital
upconverter on its east edge, with a fixed delay of L = 631 ``dsp_clk`` cycles.
Settings reach it over APB, and a slot strobe from the SoC's slot timer says
when they apply. The ports and registers are described in *Greenstone-CFR
interface*, and the function and budgets in *Greenstone-CFR specification*.

These notes go with release 2.1, which holds two cells from one RTL: ``cfr``,
with four pulse generators, and the derivative ``cfr_pool8``, with eight. Both
are used as described here, and section The derivative ``cfr_pool8`` gives
what differs for it. Section Release 2.1 says what changes for you against
release 2.0, and section Errata lists the faults of the earlier releases and
how software avoids them. Every figure below names the run that measured it:
runs 21 and 22 are release 2.1's recorded sign-offs of ``cfr`` and
``cfr_pool8``, run 14 is release 2.0's, and runs 9 and 10 are release 1.0's.
Release 2.0 is rebuilt from commit 4b1c648, and releases 1.0 and 1.1 from
commit ce5c6f7, as the README says.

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
testbench measures 631 cycles for every beat in each of its twelve runs, so the
restart offset is a constant. If you drive ``slot_strobe`` in the same cycle as a
beat, that beat is the marked sample, and the restart falls exactly 631 cycles
after the strobe. A strobe between beats marks the next beat instead. The
upconverter's own interpolation delay is added on its side.

A strobe is ignored when the sample it would mark comes less than 128 samples
after the one that the previous accepted strobe marked (1024 cycles when no
realignment lies between them), or before 128 samples have been produced since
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
routed tree is shorter. The table gives the mean ``dsp_clk`` arrival at the
163 port registers of each cell's routed layout of release 2.1, with the
flow's own extraction (``make port-arrivals``, one corner a session), and the
skew over every sink from the project's clock-tree check, against that 350 ps.
The port registers lie within 194.3 to 201.4 ps of the clock at SS on
``cfr``, a deviation of 1.2 ps, and within 196.8 to 215.9 ps on
``cfr_pool8``, a deviation of 5.6 ps, whose slot strobe register is the
latest. Earlier editions of this table gave the mean over every register
(201.9 ps and 203.3 ps at SS) as the port registers' mean. The speed grade
``cfr_1228``, which is not yet released, reads 201.8 ps at SS and 131.4 ps at
FF on the port registers of its first full pass (run 27), with deviations of
3.4 ps and 3.1 ps and a skew of 34.3 ps at SS.

=============  ======  =====  ===============  ========  =======================
Cell           Corner  Run    Port registers   Skew      Earlier than 350 ps by
=============  ======  =====  ===============  ========  =======================
``cfr``        SS      21     196.1 ps         25.0 ps   153.9 ps
``cfr``        FF      21     128.4 ps         18.8 ps   221.6 ps
``cfr_pool8``  SS      22     201.2 ps         32.2 ps   148.8 ps
``cfr_pool8``  FF      22     131.2 ps         23.7 ps   218.8 ps
=============  ======  =====  ===============  ========  =======================

You should balance each block's ``dsp_clk`` pin in the SoC's tree with its
cell's insertion delays, so that the block's registers and the neighbours' are
clocked together. If the pin is balanced as a 350 ps sink instead, the block's
edge comes early by the difference. The channel filter then loses that much of
its 400 ps input budget, and the upconverter's capture registers need that
much more hold margin on ``m_axis``. The Liberty models carry the
same insertion as their clock tree paths. Release 2.0's ``cfr`` (run 14) read
209.4 ps at SS and 131.7 ps at FF at the same registers.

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
(*Greenstone-CFR specification*, section Bump alignment), and at the
alignments that leave a kernel RAM or the lag table farthest from a VDD bump.
Each row below is an ``ir`` run of the sign-off command on the layout of run
21, with the feed points of that alignment (``-D bumps=FILE``, written by
``scripts/bump_sources.py``). The block is signed off at the alignment that
reads the most drop among them, the first row.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - alignment (one VDD bump from the die centre)
     - bumps on the die (VDD, VSS)
     - VDD drop
     - VSS drop
   * - +7.6, -23.0 um, signed off
     - 6, 12
     - 10.8 mV, 1.54%, at ``u_dl1``
     - 5.5 mV, 0.78%
   * - -7.4, -23.0 um
     - 6, 12
     - 10.1 mV, 1.44%, at ``u_dl2``
     - 5.5 mV, 0.79%
   * - -20.2, +2.0 um
     - 12, 6
     - 4.9 mV, 0.70%
     - 8.8 mV, 1.26%, next to ``u_dl1``
   * - +20.2, +2.0 um
     - 12, 6
     - 5.0 mV, 0.71%
     - 8.3 mV, 1.18%, at ``u_dl2``
   * - +11.6, -18.8 um
     - 12, 12
     - 6.2 mV, 0.89%
     - 6.0 mV, 0.85%
   * - +22.4, +6.2 um
     - 12, 9
     - 5.4 mV, 0.77%
     - 6.5 mV, 0.93%
   * - -12.5, -12.5 um, grid centred on the die
     - 12, 12
     - 7.0 mV, 1.01%
     - 6.2 mV, 0.88%

Every alignment stays within the 3% limit on both rails. One block of release
2.1 draws 35.4 mW on the testbench's workload (run 21, whole sign-off), and
eight draw about 0.28 W. ``cfr_pool8`` has alignments of its own, given in its
section. The power and IR figures are estimates, because the SRAM views are
typical only.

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

Release 2.1
-----------

Release 2.1 corrects the faults E1 and E2 of release 2.0 (section Errata), and
its ``CAP[31:24]`` reads 0x03, so ``cfr`` reads 0x03200C04 after reset. Apart
from the two corrections, ``cfr`` behaves at every port and register exactly as
release 2.0. Software that keeps the avoidance of E1 and E2 works unchanged
on it.

It is a drop-in replacement for release 2.0 in the SoC's floorplan. The die is
179.712 x 129.600 um, and the 251 pins of its LEF have the names, directions,
uses, layers, shapes, places and order of release 2.0's, pin for pin. Only the
obstructions differ, 84,138 rectangles against 81,371. The port budgets, the
SDC of both modes and the supply pins are those of release 2.0. Take every
view anew from ``build/cfr/handoff/``, because the layout is new: the clock
tree stage lands each SRAM's clock pin among its registers' arrivals, the
clusterers sit at the pool's edges, and each clock crossing has gates of its
own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - what you see
     - release 2.0 (run 14)
     - release 2.1 (run 21)
   * - ``CAP`` after reset
     - 0x02200C04
     - 0x03200C04
   * - workload power, one block (estimate)
     - 36.0 mW
     - 35.4 mW
   * - static IR drop at the worst bump alignment (estimate)
     - 1.58% VDD, 0.86% VSS
     - 1.54% VDD, 0.78% VSS
   * - mean ``dsp_clk`` arrival at the port registers, SS and FF
     - 209.4 ps, 131.7 ps
     - 196.1 ps, 128.4 ps
   * - ``dsp_clk`` skew at SS and FF, SRAM pins included
     - 33.1 ps, 21.2 ps
     - 25.0 ps, 18.8 ps
   * - scan chains
     - 15 on ``dsp_clk`` of 652 to 654 flip-flops, chain 15 on ``pclk``
     - 15 on ``dsp_clk`` of 653 or 654 flip-flops, chain 15 on ``pclk``
       with 86, in a new order
   * - spare cells
     - 864, ``spare_gNN_KIND_M``
     - 864 by the same scheme and names, at new places

Balance the block's ``dsp_clk`` pin for the new arrival (section Clocks),
about 7 ps earlier at SS and 3 ps at FF than for release 2.0.

Release 2.0
-----------

Release 2.0 behaves at every port and register exactly as release 1.1, except
that ``CAP[31:24]`` reads 0x02. Software should tell the releases apart by
that field (*Greenstone-CFR interface*, section Differences between releases).
Its layout is new: clock gates stop the SRAMs and the pool's registers when
they have nothing to do, each pass is placed on its own side of the core, and
the hold repair is about a third of release 1.0's.

It is a drop-in replacement for release 1.x in the SoC's floorplan. The die
is 179.712 x 129.600 um as before, and the 251 pins of its LEF have the names,
directions, uses, layers, shapes, places and order of release 1.0's LEF, pin
for pin. Only the obstructions differ, 81,371 rectangles against 83,001 on the
same layers, because the cells and wires underneath moved. The port budgets,
the SDC of both modes and the supply pins are those of release 1.x.

Take every view of release 2.0 anew from ``build/cfr/handoff/`` (``make
handoff``), as listed under Hand-off views: the GDS, LEF, netlist, SPEF and the
four Liberty models all describe the new layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - what you see
     - release 1.x
     - release 2.0 (run 14)
   * - workload power, one block (estimate)
     - 49.5 mW
     - 36.0 mW
   * - static IR drop at the worst bump alignment (estimate)
     - 2.36% VDD, 1.04% VSS
     - 1.58% VDD, 0.86% VSS
   * - mean ``dsp_clk`` arrival at the port registers, SS and FF
     - 200.2 ps, 128.1 ps
     - 209.4 ps, 131.7 ps
   * - scan chains
     - 15 on ``dsp_clk`` of 652 to 654 flip-flops, chain 15 on ``pclk``
     - the same chains and lengths, in a new order
   * - spare cells
     - 864, ``spare_gNN_KIND_M``
     - 864 by the same scheme and names, at new places

Balance the block's ``dsp_clk`` pin for the new arrival (section Clocks), about
9 ps later at SS and 4 ps at FF than for release 1.x. The order of the flops
in each chain is listed in ``build/cfr/cts/chains.txt``, from ``scan_in`` to
``scan_out``. Release 1.1's change is already part of release 2.0's RTL, so
none of its spares is used.

Releases 1.0 and 1.1
--------------------

Release 1.1 is a metal-only change of release 1.0, made by rewiring 73 of its
spare cells. Both are rebuilt from commit ce5c6f7 with ``make signoff``, and
release 1.1's views are then in ``build/eco1/handoff/``. These notes at that
commit, section Release 1.1, list the spares it used and the nets and masks it
changed.

Errata
------

Releases 1.0, 1.1 and 2.0 have the faults below. Release 2.1 corrects all of
them, holds both cells and reads 0x03 in ``CAP[31:24]``. Read ``CAP[31:24]``
once after reset, and apply the avoidance of every fault whose releases include
the value that you read. ``cfr_pool8`` exists from release 2.1 on, so it has
none of these faults.

.. list-table::
   :header-rows: 1
   :widths: 6 50 26 18

   * - id
     - fault
     - releases (``CAP[31:24]``)
     - corrected in
   * - E1
     - ``STATUS.IDLE`` rises in the cycle of the pool's last kernel read
     - 1.0, 1.1, 2.0 (0x00 to 0x02)
     - release 2.1
   * - E2
     - a strobe accepted soon after a realignment switches the clusterers'
       settings before its marked sample
     - 1.0, 1.1, 2.0 (0x00 to 0x02)
     - release 2.1
   * - E3
     - a clearing write to a counter loses the events of its own cycle
     - 1.0 (0x00)
     - release 1.1
   * - E4
     - a write to ``SOLVER_WORST`` loses the latency of a cluster whose last
       weight is written in its cycle
     - 1.0 (0x00)
     - release 1.1

E1: ``STATUS.IDLE`` and the last kernel read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A generator reads the last kernel word of its pulse (tap 31) in the cycle after
it frees, and the pool's busy flag leaves that read out. When the block drains
after CFR is turned off, ``STATUS.IDLE`` therefore first reads 1 in the cycle of
the drain's last kernel read, and a table access is granted in that cycle. If
the access goes to ``KERNEL0`` or ``KERNEL1``, the RAM serves the APB access
instead of the pool's read, and the pool multiplies its last tap by some other
word. The last output sample of that pulse comes out wrong on that carrier. The
APB access itself completes without an error, and a read returns the addressed
word. The lag table is not affected, because the solver's busy flag covers its
reads.

To meet the fault, an access must be performed in that one cycle without a read
of ``STATUS`` before it. In practice that is a driver that repeats a rejected
kernel access until it completes without an error, which lands in the cycle
about once in 47 tries (*Greenstone-CFR design review*, row R32).

To avoid it when ``CAP[31:24]`` reads 0x02 or less, follow the procedure of
*Greenstone-CFR interface*, section Tables. Read ``STATUS`` until ``IDLE`` reads
1 before the first table access after CFR has been on, and if an access
completes with ``apb_pslverr``, read ``IDLE`` again instead of repeating the
access. No wait is needed after the read. ``IDLE`` reads 1 in the cycle of the
last kernel read at the earliest, an access performed one ``dsp_clk`` cycle
later or more is safe, and the bridge performs the next transfer at least 47
``dsp_clk`` cycles after the read of ``STATUS``. Tables loaded after a reset,
before CFR is first turned on, are never at risk.

Release 2.1 counts the read as activity of the pool, so ``IDLE`` rises one cycle
after it. The draining bound of 94 samples is the same in every release.

E2: settings switched early after a realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a realignment, each predictor also sends a mark with its first composite
of sample 0 (tau = 0), and each clusterer loads the committed ``ENABLE``,
threshold and ``LAMBDA`` there once more. The clusterers already took the
committed set at the flush, so this second load matters only if a strobe has
been accepted in between. A strobe is accepted in the cycle that produces its
marked sample m_s, 8 m_s ``dsp_clk`` cycles after the cycle that produces sample
0. The composite at tau = 0 reaches pass one's clusterer 57 cycles after that
cycle, and pass two's 373 cycles after it. A strobe that marks sample 1 to 7 of
the new alignment therefore switches both passes early, and one that marks
sample 8 to 46 switches pass two early. At the pins, this is a strobe driven 1
to 368 cycles after the realigning beat, the fourth beat at the new phase.

In the pass concerned, samples 0 to m_s - 1 of the new alignment are qualified
with the new ``ENABLE`` and threshold instead of the old ones, and a cluster
that closes in that span takes the new ``LAMBDA``. Peaks there are corrected,
cut or left alone as the new slot's settings say, so the output samples around
them differ from those specified, and so do ``CNT_PEAKS1``, ``CNT_PEAKS2`` and
``CNT_DROPPED``. In the testbench's realignment cases, one such peak changed 17
output samples in pass one and 20 in pass two. From the marked sample on, the
block behaves as specified.

A strobe driven with the realigning beat itself marks sample 0 and is handled
correctly. After a reset the fault cannot occur, because the first strobe is
accepted only for sample 128 or later.

To avoid it when ``CAP[31:24]`` reads 0x02 or less, keep ``slot_strobe`` low
from 1 to 368 ``dsp_clk`` cycles after a realigning beat whenever the staged
``CTRL``, ``THRESH1``, ``THRESH2`` or ``LAMBDA`` differ from the committed set.
A realignment follows a change of the upstream beat phase, so a slot timer that
knows of the change can hold its strobe from the first beat at the new phase on.
A strobe that leaves these four registers as they were committed is harmless,
because the early load then takes the same values. ``CNT_REALIGN`` tells
software that a realignment took place, but only afterwards.

Release 2.1 sends a mark only with a marked sample, so each clusterer loads at
the flush and at marks only.

E3: events lost at a counter's clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 a write to a counter clears it to 0 in the cycle in which the
write is performed, and the events of that cycle are lost. That is up to four
events for ``CNT_PEAKS1``, ``CNT_PEAKS2``, ``CNT_DROPPED`` and ``CNT_SAT``, and
one for ``CNT_CADENCE`` and ``CNT_REALIGN``. Release 1.1 loads the counter with
the events of that cycle instead. Note that in every release the events between
a read and the clearing write after it are counted before the clear and never
read. That is the specified behaviour (*Greenstone-CFR interface*, section
Status and counters), not a fault.

To avoid it when ``CAP[31:24]`` reads 0x00, do not clear a counter while CFR is
on if you must not lose an event. Leave it running and take the difference of
successive reads until it stops at 0xFFFF. ``CNT_PEAKS1``, ``CNT_PEAKS2``,
``CNT_DROPPED`` and ``CNT_SAT`` count only while pulses are booked or applied,
and the last pulse's last output sample is made within two samples of ``IDLE``
rising. A clear performed after ``STATUS.IDLE`` has read 1, with no strobe that
turns CFR on in between, therefore loses nothing, because the bridge performs it
at least 47 ``dsp_clk`` cycles after that read. ``CNT_CADENCE`` and
``CNT_REALIGN`` count input events at any time, so read them by differences
only.

E4: latency lost at a write to ``SOLVER_WORST``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 a write to ``SOLVER_WORST`` sets it to 0 even if a cluster's last
weight is written in the same cycle, so that cluster's latency is lost and
``SOLVER_WORST`` can read less than the worst latency since the write. Release
1.1 loads that cluster's latency.

To avoid it when ``CAP[31:24]`` reads 0x00, write ``SOLVER_WORST`` only after
``STATUS.IDLE`` has read 1, with no strobe that turns CFR on in between, when no
weight can be written. Otherwise leave it uncleared, so that it holds the worst
latency since reset.

The derivative ``cfr_pool8``
----------------------------

``cfr_pool8`` is the block with eight pulse generators, which applies one peak
per 32 composite samples where ``cfr`` applies one per 64. It is released for
the first time in release 2.1 and is used as ``cfr`` is, with the differences
below. Its figures come from run 22, its recorded sign-off, beside ``cfr``'s
run 21. You build it with ``make CELL=cfr_pool8 finish`` and take its views
from ``build/cfr_pool8/handoff/`` (``make CELL=cfr_pool8 handoff``), named
after the cell, as listed under Hand-off views.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 185.760 x 133.920 um (24,877 um2), against ``cfr``'s 179.712 x
129.600 um, with the core 2.16 um inside it on every side. The 251 pins of its
LEF have ``cfr``'s names, directions, uses, layers and order, pin for pin, on
the same sides. The carrier pins keep their pitch of 0.864 um and are spread
over the middle of the longer west and east edges by the same rule, and the
north and south pins likewise, so each pin sits at another place than on
``cfr``. ``dsp_clk`` is at the middle of the north edge in both cells.

The supply pins ``VDD`` (power) and ``VSS`` (ground) follow ``cfr``'s pattern
of 1.6 um straps every 5.4 um for each rail, with the two rails interleaved.
In the LEF each rail has its M9 straps across the whole die height as pins
(33 of ``VDD`` and 34 of ``VSS``, against 32 and 33 on ``cfr``), and the ends
of its M8 straps at the west and east edges (24 straps of each rail, against
23). The SoC's bumps meet the M9 straps as section Power describes.

Registers and function
~~~~~~~~~~~~~~~~~~~~~~

Every register, field, address, reset value and access is ``cfr``'s except
``CAP``, which reads 0x03200C08 (``CAP[3:0]`` = 8, the pool size) where
``cfr`` reads 0x03200C04. Software tells the cells apart by ``CAP[3:0]`` and
the releases by ``CAP[31:24]`` (*Greenstone-CFR interface*, section Cells).
The ports, their budgets, the SDC of both modes, the carrier latency of 631
cycles and the draining bound of ``STATUS.IDLE`` are ``cfr``'s. Where more
peaks arrive than four generators can take, the derivative books up to twice
as many, so for the same carriers ``CNT_PEAKS1`` and ``CNT_PEAKS2`` can read
more and ``CNT_DROPPED`` less than on ``cfr``. With all eight generators busy,
both kernel RAMs are read in every cycle.

Clock tree
~~~~~~~~~~

Balance the derivative's ``dsp_clk`` pin with its own figures from section
Clocks: a mean arrival at the port registers of 201.2 ps at SS and 131.2 ps at
FF (run 22), 5.1 ps and 2.8 ps later than ``cfr``'s. The project's
clock-tree check over every sink reads:

=============  =====  ======  ==============  ============  ========
Cell           Run    Corner  Mean insertion  Latest sink   Skew
=============  =====  ======  ==============  ============  ========
``cfr``        21     SS      219.7 ps        233.3 ps      25.0 ps
``cfr``        21     FF      138.9 ps        147.5 ps      18.8 ps
``cfr_pool8``  22     SS      222.2 ps        243.4 ps      32.2 ps
``cfr_pool8``  22     FF      138.8 ps        154.0 ps      23.7 ps
=============  =====  ======  ==============  ============  ========

Power and IR drop
~~~~~~~~~~~~~~~~~

The derivative takes the same bump array and mesh as ``cfr`` (section Power).
Its own alignments were run on the layout of run 22, each as an ``ir`` run of
the sign-off command, and the block is signed off at the first row, which
reads the most drop among them.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - alignment (one VDD bump from the die centre)
     - bumps on the die (VDD, VSS)
     - VDD drop
     - VSS drop
   * - +5.5, -25.0 um, signed off
     - 6, 12
     - 10.2 mV, 1.46%, at ``u_dl1``
     - 5.2 mV, 0.74%
   * - -5.0, -25.0 um
     - 6, 12
     - 10.1 mV, 1.45%, at ``u_dl2``
     - 5.2 mV, 0.74%
   * - -22.0, 0.0 um
     - 12, 6
     - 4.7 mV, 0.67%
     - 8.1 mV, 1.16%, at ``u_dl1``
   * - +22.5, 0.0 um
     - 12, 6
     - 4.8 mV, 0.68%
     - 7.8 mV, 1.12%, at ``u_dl2``
   * - +10.0, -19.0 um
     - 12, 12
     - 6.6 mV, 0.94%
     - 5.3 mV, 0.76%
   * - -25.0, +8.0 um
     - 12, 9
     - 5.8 mV, 0.83%
     - 7.2 mV, 1.03%
   * - -12.5, -12.5 um, grid centred on the die
     - 12, 12
     - 5.9 mV, 0.85%
     - 5.8 mV, 0.83%

Every alignment stays within the 3% limit on both rails. The workload draws
37.5 mW in the derivative (run 22) against 35.4 mW in ``cfr`` (run 21). Each
cell runs its own cases, and in the derivative's the pool is kept full, so
both kernel RAMs are read in every cycle. The table gives the power by class
(``make power-classes``). Like every power and IR figure here, these are
estimates, because the SRAM views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class (estimates)
     - ``cfr``, run 21
     - ``cfr_pool8``, run 22
   * - workload power, total
     - 35.42 mW
     - 37.54 mW
   * - SRAM views, of them the two kernel RAMs
     - 2.91 mW, 1.14 mW
     - 3.78 mW, 1.98 mW
   * - SRAM power fixed per macro
     - 8.50 mW
     - 8.50 mW
   * - clock gates and tree buffers
     - 2.90 mW
     - 2.98 mW
   * - registers, of them the pool's
     - 6.80 mW, 0.75 mW
     - 7.31 mW, 1.02 mW
   * - hold repair buffers, timing repair buffers
     - 0.08 mW, 2.10 mW
     - 0.06 mW, 2.17 mW
   * - predictors' logic
     - 11.01 mW
     - 11.21 mW
   * - other logic: the combinational cells of every other unit, and the
       spare cells
     - 1.12 mW
     - 1.53 mW

The derivative draws 2.1 mW more: 0.85 mW in the kernel RAMs, which it reads
twice as often, 0.27 mW in the pool's registers, 0.40 mW in the other logic,
which holds the four more generators, and the rest spread over the clock, the
predictors and the repair buffers. Eight derivatives would draw about 0.30 W.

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
``build/cfr/handoff/``. It reads what the flow left in ``build/cfr/finish/`` and stops
if the layout has not been finished, and it runs ``make check-handoff`` and
``make check-models`` on what it wrote. ``make CELL=cfr_pool8 handoff`` does the
same for the derivative in ``build/cfr_pool8/``, and its files carry the cell's
name in place of ``cfr`` (``cfr_pool8_func_ss.lib``). The table names the files
of ``cfr``.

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
corner (``cfr_func_ss``), and the cell is named after the block (``cfr`` or
``cfr_pool8``) in every one.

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

The figures below come from ``make handoff`` and ``make CELL=cfr_pool8
handoff`` in run 23, which rebuilt the layouts of runs 21 and 22 from a fresh
clone of release 2.1's commit. Runs 21 and 22 read the same largest
differences. Every difference is the model's slack less the block's, and the
largest of each bus is given. The port and clock wires that the tolerance
names were measured on run 8's layout. Release 2.0's models (run 14) differed
by at most 2.2 ps, and release 1.0's (run 9) by at most 1.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 31 31

   * - cell
     - view
     - timed ports
     - largest setup difference
     - largest hold difference
   * - ``cfr``
     - func SS
     - 212
     - -2.2 ps (``apb_prdata``)
     - -1.2 ps (``apb_prdata``)
   * - ``cfr``
     - func FF
     - 212
     - -1.2 ps (``apb_prdata``)
     - -0.3 ps (``apb_paddr``)
   * - ``cfr``
     - shift SS
     - 244
     - -2.2 ps (``apb_prdata``)
     - -1.2 ps (``apb_prdata``)
   * - ``cfr``
     - shift FF
     - 244
     - -1.2 ps (``apb_prdata``)
     - +0.6 ps (``scan_in``)
   * - ``cfr_pool8``
     - func SS
     - 212
     - -1.8 ps (``apb_prdata``)
     - -1.6 ps (``apb_prdata``)
   * - ``cfr_pool8``
     - func FF
     - 212
     - -1.5 ps (``s_axis_tvalid``)
     - +1.2 ps (``s_axis_tvalid``)
   * - ``cfr_pool8``
     - shift SS
     - 244
     - -1.8 ps (``apb_prdata``)
     - -1.6 ps (``apb_prdata``)
   * - ``cfr_pool8``
     - shift FF
     - 244
     - -1.5 ps (``s_axis_tvalid``)
     - +1.2 ps (``s_axis_tvalid``)

The other ports of the 247 data ports (``apb_paddr[0]`` and ``apb_paddr[1]``,
``scan_en``, and in func the scan ports) are timed in neither session. The
reset inputs agree within 0.9 ps once their latency is added (run 23). With the derate
left out of the model session, the outputs' slacks came out 17 to 48 ps too
good at SS while the inputs stayed within 1 ps. This shows that the
clock-to-output arcs are nominal and the check arcs are not.
