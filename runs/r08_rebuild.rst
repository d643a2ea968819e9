Run 8: rebuild from a clean build folder, whole sign-off with ten runs
======================================================================

Run 8 builds the layout again from commit 4c85e09 into an empty build folder.
The RTL (frozen at 8f19eae), the constraints and the flow are those of run 7.
The commit adds the ``pass_two`` run and a four-peak window in the ``strobe``
run, which answer the two mutants that survived run 7 (*Testbench*, section
Mutants answered with tests).

Rebuild
-------

``make finish`` ran every stage from synthesis to the GDS in about 10 minutes
with the thread counts that the settings pin. Every figure of the flow came
out as in run 7:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - run 7
     - run 8
   * - cells after synthesis
     - 74,789
     - 74,789
   * - flow setup WNS at SS, TNS, hold WNS
     - +15.4 ps, 0, +9.9 ps
     - +15.4 ps, 0, +9.9 ps
   * - standard-cell area, utilization
     - 13,544 um2, 61.6%
     - 13,544 um2, 61.6%
   * - overflow, router violations
     - 0, 0
     - 0, 0

Sign-off
--------

``make signoff`` then ran the whole sign-off with six jobs, followed by the
project's own checks and the hand-off views. The verdict was SIGNOFF PASS, and
the figures that ``--record`` wrote to runs/signoff.csv are the same as run 7's:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1072 s
   PASS  bench        14 of 14 items passed, 2313 s
   PASS  gatesim      20 of 20 items passed, 2347 s
   PASS  ir           2 of 2 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 2634 s
   PASS  mutants      2 of 2 items passed, 2800 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The testbench now has ten runs, and every one passed on the RTL and, from three
random starts and from all ones, on the synthesized and final netlists. The
mutant check read:

.. code-block:: text

   93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 2 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 24 (pass two's engine adder) is caught by ``pass_two``, and mutant 108
(the load condition of the pool's late bits) by ``strobe``. The four remaining
survivors are those of runs 3 to 6. Coverage stayed at 99.2% of lines and
97.8% of branches.

The project's checks gave the figures of run 7: loop slack +155.3 ps at SS and
+561.0 ps at FF placed, +239.9 ps and +618.7 ps routed; ``dsp_clk`` insertion
230.1 ps and skew 26.8 ps at SS; SLVT 26.8%; utilization 61.6%; the scan shift
through all sixteen chains; the four-state run; and the hand-off views (249
ports in every view, smallest slow to fast clock-to-output ratio 1.62).

Equivalence
-----------

``make equivalence EQ_NETLIST=build/finish/cfr.v`` proved the routed netlist
equal to the RTL from a reset of both domains in 389 s (run 6's took 364 s).

CI
--

``.ci/run`` ran from a fresh clone of commit 4c85e09 with an empty HOME and
passed in 1149 s, while the whole sign-off ran beside it on the same 15
cores. A first attempt, started with every environment variable cleared, failed
in synthesis because the kit's install path comes from the environment's
``FLOW_HOME``. CI keeps that variable.

DRC draws
---------

The sign-off DRC deck checks 47 of the die's 234 windows of 10 um. Twenty-seven
more draws ran on the same GDS with
``signoff run signoff/cfr.toml --only drc --seed N`` for N = 2 to 28, each in a
folder of its own, and each passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 524 s
           note: the deck ran on 47 of the die's 234 windows; --seed draws others

Counted by the tile that holds each window's shapes, the 28 draws covered 221
different windows. The 13 that no draw reached are the tiles of columns 0 and
1, 7, 10, 16 and 17 that overlap the SRAM macros (11 windows), and tiles 8 and 9
of the south row, between the two kernel RAMs.

Case guards
-----------

The case generator's new guards were each seen rejecting a bad case. With the
bias taken out of the biased interpolator, ``pass_two`` stops with "a bias in
carrier 0 part 0 changes only 0 output samples". With ``THRESH2`` at 0xFFFF it
stops because the counters show no pass two peak. The first version of the
``strobe`` run's four-peak window, a decaying tone burst, gave pass one only
three entries and was rejected by its guard.

Not run
-------

13 of the 234 windows have had no DRC run. Power and IR drop rest on the
typical-only SRAM views and are estimates.
