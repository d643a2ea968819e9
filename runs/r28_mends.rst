Run 28: three faults of release 2.1 mended, laid out and signed off in all three cells
======================================================================================

Run 28 lays out the three cells again from an empty build folder on the RTL of
commit 4ba378e, which mends three faults that ``cfr``, ``cfr_pool8`` and the
grade ``cfr_1228`` share, and signs each off whole with the recorded figures
renewed. Every figure through the SRAMs, and every power and IR figure, rests on
the typical-only SRAM views and is an estimate.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - fault (release 2.1)
     - mend (``rtl/``)
     - test that fails on the old RTL
   * - a read met by a ``dsp_rst_n`` fall completes without ``apb_pslverr``
       and with read data 0
     - the ``dsp_clk`` side keeps its acknowledge and answer word through its
       reset while the request is open (``cfr_apb.sv``)
     - ``dsp_reset``: 56 ``CAP`` reads, each met by a 12-cycle reset 8 ns after
       its first edge and 0.5 ns later each time
   * - a write launched just before the bridge sees a short reset completes
       with ``apb_pslverr`` and takes effect
     - a launched request stays open until its acknowledge; the alive flag only
       refuses a transfer not yet launched (``cfr_apb.sv``)
     - ``dsp_reset``: three ``LAMBDA`` writes launched as an 8-cycle reset's
       alive flag falls 2, 3.5 and 5 ns after their first edge
   * - a realignment one cycle after phase 0 loses that phase 0 for the strobe
     - every phase 0 counts for the hold-off and takes a pending strobe, and the
       copy is made in the cycle of the strobe's phase 0 (``cfr_input.sv``)
     - ``realign``: two realignments at phase 1, a strobe 128 samples after the
       last mark and a strobe in the last old phase 0

In Verilator, with the cases of commit 484be24, the RTL of commit 5342006 failed
``dsp_reset`` on all three cells at the first ``CAP`` read that completed with
``apb_pslverr`` 0 and data 0x00000000 (cycle 50942 on ``cfr``, 61872 on
``cfr_1228``). With the read sweep left out of a copy of the case, the three
``LAMBDA`` writes completed with ``apb_pslverr`` 1 while the reads after them gave
the written value, on all three cells. The old RTL failed ``realign`` on all three
cells from the first output sample after the strobe at 128 samples (sample 4638 on
``cfr``); with that strobe moved one sample later in a copy, it failed on the
strobe in the last old phase 0, with ``CNT_PEAKS1`` at 9 for 8. The mended RTL
passed both runs on all three cells, and the other ten runs of ``cfr`` and
``cfr_pool8``. Of the 56 reads, 17 completed with ``apb_pslverr`` on the mended
``cfr``, the rest with ``CAP``'s word.

Layout
------

The first build stopped in the clock tree stage of all three cells: removing the
unread cone of a copied crossing path destroyed a net twice, at a gate whose two
inputs the mended bridge's ``pclk`` side had joined. Commit 5db6829 removes the
cone by net names, each once, and the three cells then reached GDS with no
overflow and no router violation. The flow's routed slack after its repair stage
was +23.8 ps (``cfr``), +20.2 ps (``cfr_pool8``) and +0.8 ps (``cfr_1228``).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the sources of commit 019f9c4 gave
SIGNOFF PASS for ``cfr`` and ``cfr_pool8``, each with every goal met and every
check of the project's own passed, and SIGNOFF FAIL for the grade:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 917 s
         fail slew/func/SS: 9 pins over; worst scan_en_tree_2_2/A 0.4194 ns (at most 0.32), scan_en_tree_2_7/A 0.4188 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 921 s
         fail pending/*: nothing fails under the pending row cfr_1228:slack: remove the row
   SIGNOFF FAIL cfr_1228 (not signed off): 24 passed; failed: slack, electrical; open: coverage, mutants

The grade met setup, so its pending row had to go. The slew fault lay in the scan
enable tree: both modes hold ``scan_en`` constant, so the flow's timing gave the
tree no slew, and sizing for area had shrunk every branch buffer to ``BUFx2``. The
grade's root then drove its eight branch buffers across the die at 0.42 ns at SS;
in ``cfr`` and ``cfr_pool8`` repair buffers on the same nets left 0.19 and 0.21 ns.
Commit 6a7cbe4 times the tree in the routed repair stage with ``scan_en`` free and
steps up each tree buffer that drives a pin above 256 ps. It stepped the grade's
root to ``BUFx4f`` and nothing in the other two cells, whose repair stage and GDS
rebuilt byte for byte (DEF, netlist, SPEF and GDS compared), so their sign-offs
stand for the head. ``signoff run --only electrical,slack`` on the grade's new
layout passed electrical and read +6.8 ps of setup; commit f0677de took the setup
row out of signoff/pending, and ``make CELL=cfr_1228 signoff-cell
SIGNOFF_FLAGS=--record`` signed the grade off again whole.

``cfr`` and ``cfr_pool8``
-------------------------

==========================================  ==================  ==================  ==================  ==================
figure                                      ``cfr`` run 27      ``cfr`` run 28      ``cfr_pool8`` 27    ``cfr_pool8`` 28
==========================================  ==================  ==================  ==================  ==================
setup at SS (func), hold at FF              +32.0 ps, +9.9 ps   +31.9 ps, +9.6 ps   +28.3 ps, +9.7 ps   +27.9 ps, +9.3 ps
setup in shift at SS                        --                  +744.1 ps           --                  +736.9 ps
workload power (estimate)                   34.10 mW            33.97 mW            35.72 mW            35.71 mW
cell area, utilization                      11,834 um2, 61.1%   11,705 um2, 60.5%   12,363 um2, 59.4%   12,405 um2, 59.6%
SLVT share                                  16.8%               16.6%               17.8%               15.4%
hold repair cells                           1,624               1,893               1,762               1,794
clock tree latest sink and skew at SS       231.1 ps, 24.9 ps   231.7 ps, 26.3 ps   235.0 ps, 25.8 ps   240.3 ps, 31.6 ps
loop routed at SS and FF                    +125.3, +524.8 ps   +153.7, +546.9 ps   +144.0, +530.0 ps   +101.4, +509.8 ps
loop placed at SS and FF                    --                  +98.4, +536.5 ps    --                  +170.7, +558.6 ps
mean arrival at the port registers, SS, FF  201.3, 131.4 ps     201.7, 131.5 ps     201.3, 130.0 ps     206.0, 133.6 ps
IR drop on VDD (estimate)                   1.51%               1.49%               1.43%               1.41%
synthesized cells, registers                74,387, 10,114      73,412, 10,114      77,855, 10,930      78,117, 10,930
coverage (lines, branches), mutants         --                  100%, 99.5%; 30     --                  100%, 99.5%; 30
                                                                of 30, 20 of 20                         of 30, 20 of 20
==========================================  ==================  ==================  ==================  ==================

Run 27's cells with "--" were not listed in its record. Both cells read 631 cycles
of carrier latency for every beat, a pool of 4 (8) with a peak interval of 64 (32)
cycles, and 33 to 36 cycles of solver latency. The routed netlists are equivalent
to the RTL, the scan chains shift, the four-state check and the hand-off views
with their checks pass, and the floorplan, clock tree, utilization and SLVT checks
pass.

``cfr_1228``
------------

The grade's whole sign-off on its rebuilt layout (commit f0677de) met every
check but the two that signoff/pending holds open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 581 s
   PASS  slack        36 of 36 items passed, 590 s
   OPEN  coverage     1 of 2 items passed, 1137 s
   OPEN  mutants      0 of 1 items passed, 1521 s
   SIGNOFF OPEN cfr_1228 (not signed off): 26 passed; open: coverage, mutants

==========================================  ======================  ======================
figure                                      run 27                  run 28
==========================================  ======================  ======================
setup at SS (func), shift; hold at FF       -4.5 ps, +550.4 ps;     +6.8 ps, +518.2 ps;
                                            +8.2 ps                 +9.2 ps
workload power, IR drop on VDD (estimates)  44.89 mW, 1.97%         44.86 mW, 2.08%
cell area, utilization                      --, 64.1%               12,579 um2, 64.5%
SLVT share                                  30.6%                   33.5%
hold repair cells                           1,850                   1,736
clock tree at SS, latest and skew           242.6 ps, 34.3 ps       230.5 ps, 27.5 ps
clock tree at FF, latest and skew           153.4 ps, 28.1 ps       142.8 ps, 17.0 ps
loop routed at SS and FF                    +55.2, +401.7 ps        +50.1, +391.3 ps
loop placed at SS and FF                    +65.8, +410.9 ps        +81.2, +405.1 ps
mean arrival at the port registers, SS, FF  201.8, 131.4 ps         193.9, 126.1 ps
synthesized cells, registers                --                      76,693, 10,114
==========================================  ======================  ======================

Setup is met at SS with 6.8 ps to spare; the flow's own routed figure was +0.8
ps. The SLVT share rose from 30.6% to 33.5% under the cap of 35%. The grade's
routed netlist is equivalent to the RTL (21 s), and the floorplan, clock tree,
utilization, SLVT, hold cell, scan shift, four-state and hand-off checks pass.
Coverage and the mutant draw stay open: the clock-gating testbench fails at
813.80 ps as in run 27, after its reset (``CNT_PEAKS1 63, CNT_PEAKS2 0``).

What was not run
----------------

The IR drop at bump alignments other than the signed-off one, and the power by
class, were not run again on these layouts. The extra mutant draws with ``--seed
2`` and ``--seed 3`` were not run on the mended RTL. The clock-gating testbench
still fails at the grade's clock, so the grade's coverage and mutant draw cannot
count (signoff/pending).
