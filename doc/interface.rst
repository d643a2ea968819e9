Greenstone-CFR interface
========================

The block ``cfr`` takes two NR carriers from the channel filters, reduces the
peaks of their sum and passes them on to the digital upconverter. Both carriers
travel together in one 64-bit beat at 122.88 Msps on ``dsp_clk`` (983.04 MHz,
eight cycles a sample). Settings, tables and counters are reached over APB on
``pclk`` (125 MHz), which is asynchronous to ``dsp_clk``. A slot strobe tells
the block when new settings apply. This document gives everything that can be
seen at the ports. The function behind them is in *Greenstone-CFR
specification*.

This document describes release 2.1, in which ``CAP[31:24]`` reads 0x03.
It corrects two faults of release 2.0 and otherwise behaves at every port and
register exactly as releases 2.0 and 1.1. Release 1.0 differs in its counters
as well. Every difference is listed under Differences between releases at the
end.

The block comes as three cells from the same RTL. ``cfr`` has four pulse
generators and ``cfr_pool8`` has eight, and ``cfr_1228`` is ``cfr`` at
1228.8 MHz for carriers at 153.6 Msps. They have the same ports, pins, timing
and registers, and differ only where the table under Cells says. Where this
document gives a time in nanoseconds or microseconds, it is that of ``cfr``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``s_axis_tdata[63:0]``
     - in
     - dsp_clk
     - west
     - input beat, carrier 0 in bits 31:0 and carrier 1 in bits 63:32
   * - ``s_axis_tvalid``
     - in
     - dsp_clk
     - west
     - a beat is present in this cycle
   * - ``m_axis_tdata[63:0]``
     - out
     - dsp_clk
     - east
     - output beat, same layout as the input
   * - ``m_axis_tvalid``
     - out
     - dsp_clk
     - east
     - an output beat is present in this cycle
   * - ``slot_strobe``
     - in
     - dsp_clk
     - north
     - marks the next sample as the first of a slot and applies the staged settings
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - north
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - north
     - APB3 response
   * - ``dsp_clk``, ``pclk``
     - in
     -
     - north
     - clocks, asynchronous to each other
   * - ``dsp_rst_n``, ``presetn``
     - in
     -
     - north
     - asynchronous resets, active low, one for each clock domain
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - both
     - south
     - scan enable and chain inputs, chain 15 on pclk
   * - ``scan_out[15:0]``
     - out
     - both
     - south
     - chain outputs, stitched after placement and tied low in the RTL

Every sample is two's complement sc16. Carrier c occupies bits 32c+31 to 32c,
with I in bits 32c+15 to 32c and Q in bits 32c+31 to 32c+16. Neither stream
has a ``tready``, so the block can never hold a beat off.

Carrier streams
---------------

The upstream filter sends one beat every eight ``dsp_clk`` cycles. The first
beat accepted after reset sets the sample phase: the cycle in which it is
sampled is phase 0, and every eighth cycle after it is phase 0 again. Each
phase 0 produces exactly one sample for the datapath.

- A beat at phase 0 becomes the sample.
- A beat at any other phase is dropped and counted in ``CNT_CADENCE``.
- A phase 0 without a beat produces a zero sample, which is also counted in
  ``CNT_CADENCE``. From the first beat on, the block therefore never runs
  short of samples.

The output carries one beat for every sample, so ``m_axis_tvalid`` is high on
exactly one cycle in eight once the first sample has come through. Each output
beat leaves a fixed latency L after the phase 0 cycle that produced its sample,
which for a beat is the cycle in which the beat was sampled. L is the
same for every beat and is at most 640 cycles (80 samples, 651 ns). The
specification derives it as 631 cycles, and the testbench reads exactly that
in every run (``FIGURE latency_cycles``). No input load, peak rate or setting
changes L. Before the first accepted beat after a reset,
``m_axis_tvalid`` is low.

Realignment
~~~~~~~~~~~

If the upstream phase moves, the block follows it. A beat at a non-zero phase
q starts a run. Every further beat at phase q lengthens the run, even after a
missing beat, while a beat at phase 0 ends it and a beat at another non-zero
phase starts a new run. The fourth beat of a run realigns the block:

- The cycle in which that beat is sampled becomes phase 0, and the beat is
  sample 0 of the new alignment.
- The datapath of both passes is flushed, and samples still in flight are
  lost. Of the old alignment, the beats due up to the cycle after the
  realigning beat still leave, and later ones are lost.
- ``CNT_REALIGN`` increments.
- ``m_axis_tvalid`` stays low until sample 0 has passed through the latency L,
  which is unchanged.
- Registers, counters and both tables keep their contents, and
  ``STATUS.LOCKED`` stays 1.

The three earlier beats of the run were each dropped and counted as cadence
events, and so was each phase 0 that they left without a beat. As after a
reset, every unit starts the new alignment from the committed settings, and
each NCO restarts at its offset on sample 0. No staged register is copied.

Slot strobe
-----------

``slot_strobe`` high in a cycle marks the next sample that is produced at phase
0, in that cycle or later. A strobe in the same cycle as an accepted beat
marks that beat's sample. A strobe is accepted only if the sample it would
mark comes at least 128 samples (1024 cycles) after the sample marked by the
previous accepted strobe. The first strobe after reset is accepted only if it
would mark sample 128 or later. The count of samples runs on through a
realignment. Any other strobe is ignored, copies nothing and marks nothing.
``STATUS.MARK_BUSY`` is 1 while a strobe would be ignored. Note that samples
are only produced once the phase is locked, so ``MARK_BUSY`` stays 1 from reset
until 128 samples after the first accepted beat.

An accepted strobe copies the staged settings to the committed set in the
cycle it is accepted. The marked sample then carries the change through both
passes, and each unit switches when that sample reaches it (see *Greenstone-CFR
specification*, section Settings and the mark).

APB
---

The APB3 slave is in the ``pclk`` domain, and the register file is in the
``dsp_clk`` domain. The bridge carries each transfer across with a four-phase
request and acknowledge, so every transfer has wait states. Their number
depends on the phase of the two clocks and is not part of the interface. A
testbench must accept any number. A transfer completes after its effect in
the ``dsp_clk`` domain has been performed, so a read after a write always
returns the written value.

Writes always cover the whole word, and ``apb_paddr[1:0]`` are ignored. An
address that the register map does not list completes with ``apb_pslverr``
high, read data 0 and no effect. Unused bits of a register read 0 and ignore
writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CAP``
     - read only
     - [3:0] ``POOL_SIZE``, [15:8] taps per phase of the interpolator (12),
       [23:16] kernel taps (32), [31:24] release (0x03)
   * - 0x004
     - ``CTRL``
     - staged
     - [0] ``ENABLE``
   * - 0x008
     - ``STATUS``
     - read only
     - [0] ``IDLE``, [1] ``LOCKED``, [2] ``MARK_BUSY``
   * - 0x00C
     - ``SOLVER_WORST``
     - read, write clears
     - [7:0] worst solver latency in cycles
   * - 0x010
     - ``THRESH1``
     - staged
     - [15:0] pass 1 threshold, compared with the predictor's magnitude
       squared ``mag``
   * - 0x014
     - ``THRESH2``
     - staged
     - [15:0] pass 2 threshold
   * - 0x018
     - ``LAMBDA``
     - staged
     - [13:0] regularization, unsigned, 2^12 = 1.0
   * - 0x020
     - ``FREQ0``
     - staged, CFR off
     - [23:0] NCO frequency word of carrier 0, cycles per composite sample in
       units of 2^-24
   * - 0x024
     - ``FREQ1``
     - staged, CFR off
     - [23:0] NCO frequency word of carrier 1
   * - 0x028
     - ``OFFSET0``
     - staged, CFR off
     - [23:0] NCO phase of carrier 0 at a marked sample, in units of 2^-24 of
       a cycle
   * - 0x02C
     - ``OFFSET1``
     - staged, CFR off
     - [23:0] NCO phase of carrier 1 at a marked sample
   * - 0x030
     - ``SHARE0``
     - staged, CFR off
     - [15:0] correction share of carrier 0, unsigned, 2^15 = 1.0
   * - 0x034
     - ``SHARE1``
     - staged, CFR off
     - [15:0] correction share of carrier 1
   * - 0x040
     - ``CNT_PEAKS1``
     - read, write clears
     - [15:0] pass 1 peaks booked on a generator
   * - 0x044
     - ``CNT_PEAKS2``
     - read, write clears
     - [15:0] pass 2 peaks booked on a generator
   * - 0x048
     - ``CNT_DROPPED``
     - read, write clears
     - [15:0] peaks of a delivered cluster that found no free generator
   * - 0x04C
     - ``CNT_CADENCE``
     - read, write clears
     - [15:0] beats dropped at a non-zero phase, plus zero samples inserted
   * - 0x050
     - ``CNT_REALIGN``
     - read, write clears
     - [15:0] realignments
   * - 0x054
     - ``CNT_SAT``
     - read, write clears
     - [15:0] output samples that saturated, counted per pass and carrier
   * - 0x400 to 0x4FC
     - ``LAG[0..63]``
     - read and write, idle only
     - [13:0] real and [27:14] imaginary part of lag l at 0x400 + 4l, signed,
       2^12 = 1.0
   * - 0x800 to 0xBFC
     - ``KERNEL0[0..255]``
     - read and write, idle only
     - [15:0] I and [31:16] Q of carrier 0's kernel word phase x 32 + tap,
       signed, 2^14 = 1.0
   * - 0xC00 to 0xFFC
     - ``KERNEL1[0..255]``
     - read and write, idle only
     - the same for carrier 1

After ``dsp_rst_n`` every register reads 0 except two. ``CAP`` reads
0x03200C00 plus ``POOL_SIZE``, which is 0x03200C04 in ``cfr`` and 0x03200C08 in
``cfr_pool8``, and ``STATUS`` reads 0x5 (``IDLE`` and ``MARK_BUSY``). The
tables keep their contents through any reset and must be loaded once after
power-up.

Staged settings
~~~~~~~~~~~~~~~

A write to a staged register changes only its staged copy, and a read returns
that staged copy. The committed copy, which the datapath uses, is not
readable. At an accepted strobe ``CTRL``, ``THRESH1``, ``THRESH2`` and
``LAMBDA`` are always copied. ``FREQ0`` to ``SHARE1`` are copied only if the
committed ``ENABLE`` is 0 just before that strobe, and otherwise they stay
staged until such a strobe. A strobe that turns CFR on from off therefore takes
every register at once. A strobe that turns CFR off takes only ``CTRL``, the
thresholds and ``LAMBDA``, and new frequency words need a further strobe.

Status and counters
~~~~~~~~~~~~~~~~~~~

``IDLE`` is 1 when both clusterers have CFR off and hold no peak, no cluster is
being booked or solved, no pulse generator holds a current or pending pulse,
and the pool reads no kernel word. A pulse's last kernel word is read in the
cycle after its generator frees, so ``IDLE`` rises one cycle after that read. ``LOCKED`` is 1 from the first accepted beat after reset. ``MARK_BUSY``
is described under Slot strobe.

``SOLVER_WORST`` holds the largest number of cycles from a cluster's delivery
by its clusterer to the cycle in which its last weight is written, since reset
or the last write to it. The specification bounds this at 40 cycles. A write
of any value sets it to the latency of the cluster whose last weight is written
in the cycle of the write, or to 0 if no weight is written in that cycle.

Every counter is 16 bits wide and stops at 0xFFFF. Several events in one cycle
add together (for example, four peaks of one cluster in ``CNT_PEAKS1``).
``CNT_PEAKS1``, ``CNT_PEAKS2``, ``CNT_DROPPED`` and ``CNT_SAT`` can take up to
4 events in one cycle, ``CNT_CADENCE`` and ``CNT_REALIGN`` one. A write of any
value clears a counter to the number of its events in the cycle of the write,
so no event is lost at the clear, and a read leaves it unchanged. A write to
``CAP`` or ``STATUS`` has no effect and completes without an error.

A read returns a counter as it stands before the events of the cycle in which
the read is performed. The bridge treats reads and writes alike, so two
transfers whose setup phases meet the clocks in the same phase are performed
the same number of ``dsp_clk`` cycles after their setup.

A read followed by a clearing write is two transfers, and the events between
them are counted before the clear and never read. With back-to-back transfers
that is 47 or 48 ``dsp_clk`` cycles. Software that must not miss an event can
leave a counter running and take the difference of successive reads, but only
until the counter stops at 0xFFFF, which ``CNT_SAT`` can reach 133 us after a
clear at its highest rate.
Decode ``CAP`` by its fields, because its release field differs between
releases.

Tables
~~~~~~

The lag table and both kernels can be read and written only while the block is
idle. A table access is performed only if ``STATUS.IDLE`` is 1 in the cycle of
the SRAM access, and otherwise completes with ``apb_pslverr`` high, read data 0
and no effect. On a read, ``apb_pready`` comes with the SRAM's word. To change a
table while CFR is on:

1. Write 0 to ``CTRL.ENABLE`` and strobe.
2. Poll ``STATUS.IDLE`` until it reads 1.
3. Write the tables and any frequency words, offsets and shares.
4. Write 1 to ``CTRL.ENABLE`` and strobe once ``STATUS.MARK_BUSY`` reads 0.

``IDLE`` rises at most 94 samples after the sample that the disabling strobe
marked. The specification derives this bound in section Throughput and
draining.

Where requests meet
-------------------

The outcome of each case below is fixed, and the testbench can check it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - APB table access against the reads of the solver and the pool
     - They never meet. The pool and the solver read a table only for a
       delivered cluster, which needs a peak found with CFR on at least a
       window earlier, and ``IDLE`` is 0 from the first composite with CFR on.
       An access performed while ``IDLE`` is 1 is therefore alone on the
       SRAM.
   * - table access while ``IDLE`` is 0
     - ``apb_pslverr`` high, read data 0, no effect on the SRAM
   * - staged write performed in the same ``dsp_clk`` cycle as an accepted
       strobe
     - The write is included in the copy.
   * - staged write performed one cycle or more after an accepted strobe
     - The write waits in the staged copy for the next accepted strobe.
   * - APB write still crossing the bridge when a strobe is accepted
     - The order is free. The strobe takes the old or the new value, depending
       on the cycle in which the write is performed, and a later strobe takes
       the new one in either case.
   * - strobe while ``MARK_BUSY`` is 1
     - Ignored. Nothing is copied and no sample is marked.
   * - write to ``FREQ0`` to ``SHARE1`` while the committed ``ENABLE`` is 1
     - The staged copy changes and reads back. The committed copy is kept
       until a strobe that finds the committed ``ENABLE`` at 0.
   * - counter event and a clearing write in the same cycle
     - The counter reads the events of that cycle after the clear.
       ``SOLVER_WORST`` reads the latency of a cluster whose last weight is
       written in that cycle, and 0 if there is none.
   * - counter event and a clearing write still crossing the bridge
     - The order is free. Each event is counted either before the clear, and
       cleared with it, or in the clearing cycle or after it, and read later.
   * - beat or strobe while the ``dsp_clk`` domain is in reset
     - Ignored, not counted, and it does not set the phase.
   * - beat or strobe in the first cycles after ``dsp_rst_n`` rises
     - Call the ``dsp_clk`` edge at which ``dsp_rst_n`` is first sampled high
       edge 0. A beat or strobe at edges 0 to 4 is ignored. From edge 5 on
       they are accepted, and the first beat accepted sets the phase and
       becomes sample 0.
   * - beat in the four edges after ``dsp_rst_n`` falls
     - The reset is synchronized first, so such a beat may still be accepted.
       It is cleared with the rest of the datapath and never reaches the
       output.
   * - APB transfer while the ``dsp_clk`` domain is in reset, or before the
       bridge has seen it leave reset
     - ``apb_pslverr`` high, read data 0, no effect. Transfers whose setup
       phase begins 5 ``pclk`` cycles or more after ``dsp_rst_n`` is sampled
       high are served normally.
   * - ``dsp_rst_n`` falls during an APB transfer
     - The transfer completes with ``apb_pslverr`` high and read data 0, or
       normally, with its read data, if the ``dsp_clk`` domain had answered it
       before the reset took effect. A transfer that crossed into the
       ``dsp_clk`` domain before the bridge saw the reset, and was not answered,
       completes once that domain has left reset. A table write that was performed before the
       reset stands, because the SRAMs are not reset.
   * - APB transfer while the ``pclk`` side is in reset
     - ``apb_pready`` is held low, so the transfer is not accepted. It waits
       and is served once the bridge has left reset, 4 ``pclk`` edges after
       ``presetn`` is sampled high.
   * - ``presetn`` falls during an APB transfer
     - The transfer is abandoned. Its effect in the ``dsp_clk`` domain stands
       if it was already performed. The handshake recovers by itself, and the
       next transfer is served normally.
   * - strobe after the last phase 0 of the old alignment, up to and with the
       realigning beat
     - If accepted, the strobe copies the staged settings and marks sample 0 of
       the new alignment. The units start from the set committed before the
       strobe and switch at its mark, as for any mark. A strobe in that last
       phase-0 cycle marks the sample produced there, as any strobe does.
   * - realignment while ``IDLE`` is 0
     - Clusters, pulses and weights in flight are discarded. Each clusterer
       takes the committed settings at the flush, so ``IDLE`` stays 0 while CFR
       is on.

Resets
------

Each reset input is asynchronous, is synchronized in its own domain and then
acts as a synchronous reset. The internal reset starts 4 edges of its clock
after the input is sampled low and ends 4 edges after it is sampled high, so
the clock must run while the reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - cleared
     - kept
   * - ``dsp_rst_n`` alone
     - datapath of both passes, phase lock, slot counter, staged and committed
       registers, counters, ``SOLVER_WORST``. ``m_axis_tvalid`` is 0 until
       sample 0 has passed the latency L.
     - SRAM contents (tables and delay lines), the ``pclk`` side of the
       bridge. The bridge answers every transfer with ``apb_pslverr`` until it
       sees the reset end.
   * - ``presetn`` alone
     - the ``pclk`` side of the bridge. A transfer in flight is abandoned.
     - the whole ``dsp_clk`` domain. Carrier traffic, settings, counters and
       tables are not disturbed.

Delay-line words written before a ``dsp_rst_n`` are never read as data,
because every sample carries a valid bit that the reset clears.

Differences between releases
----------------------------

Release 1.0 is the first tape-out of the block, and release 1.1 is a metal
change of it. Release 2.0 is a new layout of release 1.1's function with clock
gating added, and differs from release 1.1 only in ``CAP[31:24]``. Release 2.1
holds both cells and corrects two faults of release 2.0. Ports, pins, timing
and every function not listed here are the same in all four.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - item
     - release 1.0
     - releases 1.1 and 2.0
     - release 2.1
   * - ``CAP[31:24]``
     - 0x00, so ``cfr`` reads 0x00200C04 after reset
     - 0x01 in release 1.1 and 0x02 in release 2.0, so ``cfr`` reads
       0x01200C04 or 0x02200C04 after reset
     - 0x03, so ``cfr`` reads 0x03200C04 and ``cfr_pool8`` 0x03200C08 after
       reset
   * - counter event and a clearing write in the same cycle
     - The clear wins and the event is lost.
     - The counter reads the events of that cycle after the clear.
     - as in releases 1.1 and 2.0
   * - last weight written in the cycle of a write to ``SOLVER_WORST``
     - The write wins and ``SOLVER_WORST`` reads 0.
     - ``SOLVER_WORST`` reads that cluster's latency.
     - as in releases 1.1 and 2.0
   * - ``IDLE`` in the cycle of a pulse's last kernel read
     - 1, so a kernel access performed in that cycle takes the kernel RAM
       from the last tap and one output sample is wrong
     - as in release 1.0
     - 0, and ``IDLE`` rises in the cycle after the read
   * - strobe accepted for sample 1 to 46 after a realignment
     - Each clusterer loads the committed ``ENABLE``, threshold and
       ``LAMBDA`` at the first composite after the realignment, so the new
       slot's set applies before the marked sample.
     - as in release 1.0
     - Each clusterer loads its settings at the flush and at the marked
       sample only.

Software that reads ``IDLE`` as 1 before it accesses a table never meets the
``IDLE`` fault of releases 1.x and 2.0, because the read and the access are two
transfers and the second is performed at least 47 ``dsp_clk`` cycles after the
first. Only a driver that repeats a table access until it completes without an
error can meet it. *Greenstone-CFR integration notes*, section Errata, gives
the trigger and the avoidance of each fault.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - ``cfr``
     - ``cfr_pool8``
     - ``cfr_1228``
   * - ``dsp_clk``, carrier rate
     - 983.04 MHz, 122.88 Msps
     - 983.04 MHz, 122.88 Msps
     - 1228.8 MHz, 153.6 Msps
   * - ``CAP[3:0]``, ``POOL_SIZE``
     - 4, so ``CAP`` reads 0x03200C04
     - 8, so ``CAP`` reads 0x03200C08
     - 4, as ``cfr``
   * - peaks applied when the pool is kept full
     - one per 64 composite samples (``dsp_clk`` cycles)
     - one per 32 composite samples
     - one per 64 composite samples
   * - carrier latency L of 631 cycles, limit of 640 cycles
     - 641.9 ns, 651.0 ns
     - 641.9 ns, 651.0 ns
     - 513.5 ns, 520.8 ns
   * - ``dsp_clk`` cycles between a read and a clearing write, back to back
     - 47 or 48
     - 47 or 48
     - 58 or 59
   * - earliest time at which ``CNT_SAT`` can reach 0xFFFF after a clear
     - 133 us
     - 133 us
     - 106 us

Ports, pin places, port timing in picoseconds, latency in cycles, the draining
bound of ``IDLE`` and every register but ``CAP`` are the same in all three
cells. ``cfr_1228`` is ``cfr`` closed at the faster clock, under the same top
name, so an SoC holds one of the two.
