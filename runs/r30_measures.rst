Run 30: mutant draws, IR drop at every bump alignment and power by class on the mended RTL
=========================================================================================

Run 30 rebuilds the three cells from an empty build folder at commit 6e22d93, whose
RTL, constraints and flow are those of runs 28 and 29 (RTL of commit 4ba378e), on a
15-core machine of the same kind, and measures on them what run 28 left to earlier
layouts: the mutant draws with ``--seed 2`` and ``--seed 3``, the IR drop at each cell's
seven bump alignments, the power by class and the hold repair cells. It makes no whole
sign-off; run 31 follows from its finding on ``cfr_pool8``. Every power and IR figure
rests on the typical-only SRAM views and is an estimate.

Layout
------

``make CELL=x finish`` for the three cells side by side took 593 s (``cfr``), 614 s
(``cfr_pool8``) and 822 s (``cfr_1228``). The routed repair stage ended at +23.8 ps,
+20.2 ps and +0.8 ps of setup at SS, as in runs 28 and 29. ``make hold-cells`` counts
1,893, 1,794 and 1,736 hold repair cells, as in run 28.

Mutant draws
------------

``signoff run signoff/CELL.toml --only mutants --seed N -j 3 --out
build/signoff/CELL_mutants_seedN``, each in a run of its own:

.. code-block:: text

   cfr        --seed 2  PASS  mutants  694 s  all 28 of 30, control 19 of 20; cfr_tb alone 80.0%, 85.0%
   cfr        --seed 3  PASS  mutants  678 s  all 27 of 30, control 18 of 20; cfr_tb alone 83.3%, 90.0%
   cfr_pool8  --seed 2  PASS  mutants  622 s  all 30 of 30, control 19 of 20; cfr_tb alone 96.7%, 95.0%
   cfr_pool8  --seed 3  PASS  mutants  762 s  all 28 of 30, control 16 of 20; cfr_tb alone 86.7%, 75.0%

The counts of ``cfr`` equal those that the testbench notes give for the RTL before the
mends, and every survivor of the four draws is a row of the testbench notes' table of
survivors that no port-level test can catch: in ``cfr`` the bridge's ``apb_rst_n``,
``launch``, answer word and ``answer_slverr`` mutants, the solver's ``out_age`` and
``bk_count`` mutants, ``pass2_ok`` and the pool's ``read_valid`` reset; in
``cfr_pool8`` a descriptor's ``book_load`` and the six mutants of its ``--seed 3``
rows. The bridge rows now give the mended RTL's lines (``cfr_apb.sv`` 85,
74, 148 and 155), and their reasons were read again against the mended bridge. Over all
modules with ``cfr_tb`` alone, ``cfr``'s two draws stay under the 85% that a release
counts, as before the mends.

The ``armed`` choice mutant of ``cfr_pool8``'s ``--seed 2`` draw (mutant 93,
``u_request_sync.q`` inverted in the ``armed`` choice of ``ack``) is caught by
``dsp_reset``. A copy of the head with the change made by hand, the ``dsp_clk``
side's unarmed answer raised on the request low instead of high:

.. code-block:: text

          end else begin
   -          ack <= 1'b1;
              answer_rdata <= '0;
              answer_slverr <= 1'b1;
            end
          end
   +      if (!ack && !busy && !request_synced && !armed) begin
   +        ack <= 1'b1;
   +      end

fails ``dsp_reset`` in ``signoff run --only bench`` of each cell:

.. code-block:: text

   cfr        ERROR cycle 53789: APB record 6661 has not completed by cycle 53790
   cfr_pool8  ERROR cycle 53789: APB record 6661 has not completed by cycle 53790
   cfr_1228   ERROR cycle 64671: APB record 7835 has not completed by cycle 64672

The bench's other runs on the copy were stopped once ``dsp_reset`` had failed, so their
result on it is not known.

Power by class
--------------

``signoff run signoff/CELL.toml --only power -j 1 --out build/signoff/CELL_power``, then
``make CELL=x power-classes`` on its report. The totals equal the recorded ones of run 28.

==============================  ===========  ============  ============
class                           ``cfr``      ``cfr_pool8``  ``cfr_1228``
==============================  ===========  ============  ============
SRAM views                      2.914 mW     3.783 mW      3.228 mW
clock gates                     0.059 mW     0.072 mW      0.071 mW
clock tree buffers              3.047 mW     3.085 mW      3.993 mW
registers                       7.595 mW     7.773 mW      10.402 mW
of them the predictors'         4.575 mW     4.425 mW      6.662 mW
of them the pool's              0.798 mW     1.071 mW      0.976 mW
hold repair buffers             0.086 mW     0.057 mW      0.060 mW
timing repair buffers           1.618 mW     1.780 mW      2.822 mW
predictors' logic               9.368 mW     9.256 mW      11.173 mW
other logic                     0.788 mW     1.400 mW      2.484 mW
fixed SRAM power                8.500 mW     8.500 mW      10.625 mW
total                           33.974 mW    35.706 mW     44.859 mW
==============================  ===========  ============  ============

Bump alignments
---------------

``make CELL=x power-sources BUMP_VDD_OFFSET="X Y" BUMP_SOURCES=build/CELL/bumps/NAME.toml``
wrote each alignment's feed points, and ``signoff run signoff/CELL.toml --only ir -j 2
-D bumps=FILE`` judged each in a run of its own (19 to 35 minutes each, four to nine at
once). The first row of each table is the alignment of the sign-off configuration at
commit 6e22d93, whose file equals the committed one. Every alignment passes the 3% limit.

.. list-table:: ``cfr``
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
     - 10.5 mV, 1.494%, at ``u_dl1``
     - 4.9 mV, 0.70%
   * - VDD farthest from ``u_dl2``
     - -7.4, -23.0
     - 6, 12
     - 9.9 mV, 1.415%, at ``u_dl2``
     - 4.8 mV, 0.68%
   * - VSS farthest from ``u_dl1``
     - -20.2, +2.0
     - 12, 6
     - 4.3 mV, 0.62%
     - 8.5 mV, 1.214%, at ``u_dl1``
   * - VSS farthest from ``u_dl2``
     - +20.2, +2.0
     - 12, 6
     - 4.3 mV, 0.61%
     - 8.1 mV, 1.156%, at ``u_dl2``
   * - VDD farthest from ``u_krn0``
     - +11.6, -18.8
     - 12, 12
     - 5.2 mV, 0.75%
     - 4.5 mV, 0.65%
   * - VDD farthest from ``u_lag``
     - +22.4, +6.2
     - 12, 9
     - 4.7 mV, 0.67%
     - 5.8 mV, 0.82%
   * - grid centred on the die
     - -12.5, -12.5
     - 12, 12
     - 5.8 mV, 0.82%
     - 4.7 mV, 0.68%

.. list-table:: ``cfr_pool8``
   :header-rows: 1
   :widths: 28 16 12 22 22

   * - alignment
     - VDD bump offset (um)
     - bumps on the die (VDD, VSS)
     - VDD drop
     - VSS drop
   * - VDD farthest from ``u_dl1``, signed off until run 31
     - +5.5, -25.0
     - 6, 12
     - 9.9 mV, 1.414%, at ``u_dl1``
     - 5.3 mV, 0.75%
   * - VDD farthest from ``u_dl2``, signed off from run 31
     - -5.0, -25.0
     - 6, 12
     - 9.9 mV, 1.419%, at ``u_dl2``
     - 5.1 mV, 0.73%
   * - VSS farthest from ``u_dl1``
     - -22.0, 0.0
     - 12, 6
     - 4.9 mV, 0.70%
     - 7.9 mV, 1.128%, at ``u_dl1``
   * - VSS farthest from ``u_dl2``
     - +22.5, 0.0
     - 12, 6
     - 4.8 mV, 0.68%
     - 7.7 mV, 1.102%, at ``u_dl2``
   * - VDD farthest from ``u_krn0``
     - +10.0, -19.0
     - 12, 12
     - 6.0 mV, 0.86%
     - 5.5 mV, 0.78%
   * - VDD farthest from ``u_lag``
     - -25.0, +8.0
     - 12, 9
     - 5.8 mV, 0.82%
     - 6.7 mV, 0.96%
   * - grid centred on the die
     - -12.5, -12.5
     - 12, 12
     - 5.7 mV, 0.81%
     - 5.4 mV, 0.78%

.. list-table:: ``cfr_1228``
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
     - 14.6 mV, 2.084%
     - 6.5 mV, 0.93%
   * - VDD farthest from ``u_dl2``
     - -7.4, -23.0
     - 6, 12
     - 13.1 mV, 1.867%, at ``u_dl2``
     - 6.7 mV, 0.96%
   * - VSS farthest from ``u_dl1``
     - -20.2, +2.0
     - 12, 6
     - 5.9 mV, 0.84%
     - 11.5 mV, 1.638%
   * - VSS farthest from ``u_dl2``
     - +20.2, +2.0
     - 12, 6
     - 6.1 mV, 0.86%
     - 10.7 mV, 1.527%, at ``u_dl2``
   * - VDD farthest from ``u_krn0``
     - +11.6, -18.8
     - 12, 12
     - 7.8 mV, 1.11%
     - 6.1 mV, 0.87%
   * - VDD farthest from ``u_lag``
     - +22.4, +6.2
     - 12, 9
     - 6.6 mV, 0.95%
     - 7.7 mV, 1.10%
   * - grid centred on the die
     - -12.5, -12.5
     - 12, 12
     - 8.7 mV, 1.25%
     - 6.9 mV, 0.98%

In the grade the worst point of the signed-off alignment is a clock tree buffer near
``u_dl1`` (``clkbuf_leaf_46_dsp_clk``), not the SRAM. In ``cfr`` and the grade the
signed-off alignment reads the most drop of every rail and alignment. In ``cfr_pool8``
the two alignments that leave a delay line's SRAM farthest from a VDD bump read within
0.005 points of each other, and on this layout the one used so far reads less, as on
run 18's layout and unlike run 22's. The derivative's sign-off configuration therefore
takes the other one from commit 2470cee on, and run 31 signs the derivative off there.
