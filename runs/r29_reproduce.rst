Run 29: the head rebuilt from a fresh clone on a new machine
============================================================

Run 29 rebuilds the three cells at commit cc92257 (RTL of commit 4ba378e) from an
empty build folder on a new 15-core machine of the same kind, and signs each off whole
with ``make signoff``, without ``--record``, so that sign-off's record check holds the
new figures to those that run 28 recorded. Every figure through the SRAMs, and every
power and IR figure, rests on the typical-only SRAM views and is an estimate.

Continuous integration
----------------------

``HOME= .ci/run`` in a fresh clone of commit cc92257 exited 0 in 1,699 s, with the
three cells side by side and nothing else on the machine: 499 s over the aim of 20
minutes. The same command on the same commit had taken 941 s on the machine of run 28.
On this machine the flow of run 29 also took 911 s against 503 s there, so the machine,
not the commit, sets the difference; the three cells' bench, coverage and mutant checks
alone took 1,075 to 1,105 s of it.

Layout
------

``make CELL=x finish`` for the three cells side by side took 911 s from synthesis to
GDS. The routed repair stage ended at +23.8 ps (``cfr``), +20.2 ps (``cfr_pool8``) and
+0.8 ps (``cfr_1228``) of setup at SS, as in run 28.

Sign-off
--------

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr_pool8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

For both cells every check of the project's own in ``make signoff`` passed (loop slack
placed and routed, floorplan, SLVT share, clock tree, utilization, scan shift, hold
cells, port arrivals, four-state check, hand-off views, and the routed netlist
EQUIVALENT to the RTL). The record check found every figure equal to run 28's: for
``cfr`` 33.974 mW, 11,705 um2 of cells, +31.9 ps of setup at SS and +9.6 ps of hold at
FF; for ``cfr_pool8`` 35.706 mW, 12,405 um2, +27.9 ps and +9.3 ps.

The grade ``cfr_1228`` gave ``SIGNOFF OPEN cfr_1228 (not signed off): 27 passed; open:
coverage, mutants``, with its record check passing 21 of 21 (44.859 mW, 12,579 um2,
+6.8 ps of setup at SS, +9.2 ps of hold at FF, as in run 28). Coverage and the mutant
draw stay open on the locked clock-gating testbench, which fails at 813.80 ps
(signoff/pending). The grade's own checks in ``make signoff`` all passed, as listed
above for the other two cells, and ``make signoff`` exited 0.
