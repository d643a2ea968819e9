Run 12: release 1.1 from a fresh clone
======================================

Run 12 is the release run of Greenstone-CFR 1.1. It cloned commit ce5c6f7
into a new folder, linked ``build/`` to an empty folder, and ran ``make
signoff``, then ``make release`` on the same layouts. ``make signoff`` now
builds release 1.0 from synthesis, signs it off as ``cfr``, builds release 1.1
from its routed database and signs that off as ``cfr_eco1``, with the
project's own checks and the hand-off views of both. ``make release`` applies
the sign-off command's release bars to both layouts and writes the hand-off
views again.

Rebuild
-------

The flow ran every stage from synthesis to the GDS, and the ECO stage then
ran on the new routed database. Both DEFs and the ECO's netlist are identical
to those of runs 9 and 11 (the same checksums), so the ECO repeats exactly
from the committed sources. ``make signoff`` took 67 minutes for both
releases.

Release 1.0
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 547 s
   PASS  gatesim      20 of 20 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  mutants      2 of 2 items passed, 1536 s
   PASS  ir           2 of 2 items passed, 1550 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed with run 10's figures: loop slack +163.2 ps and
+565.4 ps placed, +254.3 ps and +622.3 ps routed, the floorplan check, SLVT
26.7%, ``dsp_clk`` insertion 233.5 ps and skew 23.7 ps at SS, utilization
62.3%, the scan shift of all sixteen chains, the four-state run, the hand-off
check and the model check (largest difference 1.6 ps).

Release 1.1
-----------

The plan again found every net by its function and matched all 9,884
registers of the synthesized patched RTL, the ECO rerouted 154 nets, and the
ECO's netlist was proved equivalent to the patched RTL in 76 s. The whole
sign-off of ``cfr_eco1`` was held to the figures that run 11 recorded:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  slack        36 of 36 items passed, 593 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup read +27.3 ps at SS and hold +6.7 ps at FF, the goals 0 cells added,
removed, moved and resized with 157 nets rerouted, and every figure equal to
run 11's. The project's checks on release 1.1 passed: loop slack +254.3 ps and
+622.3 ps routed, the floorplan check, SLVT 26.7%, ``dsp_clk`` insertion
233.6 ps and skew 23.8 ps at SS (151.1 ps and 21.0 ps at FF), utilization
62.3%, the scan shift of all sixteen chains and the four-state run of the
patched RTL. The layer comparison found 157 nets changed on M1 to M7 and V1 to
V6, and the hand-off views of release 1.1 passed both checks:

.. code-block:: text

   Hand-off check passed
   Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -1.6 ps (shift_ff scan_in[15] setup)

Release bars
------------

``make release`` ran ``signoff run --release`` on both layouts, each into a
report folder of its own (build/signoff/release and build/signoff/release_eco1),
and then wrote the hand-off views of both releases again. Both passed with the
report's ``release`` flag set and the same figures, in 59 minutes together:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 289 s
   PASS  mutants      2 of 2 items passed, 1732 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off check and the model check passed on the views of both releases
again (largest model difference 1.6 ps in each).

Continuous integration
----------------------

CI ran from another fresh clone of commit ce5c6f7 with an empty HOME, beside
run 12, and passed in 836 s. It now applies the three patches to a copy and
runs the release 1.1 bench (twelve runs) through ``signoff run
signoff/cfr_eco1.toml --only lock,design,bench`` in about a minute.

Not run
-------

- No DRC draw other than each sign-off's own was made on release 1.1's GDS.
- The IR drop of release 1.1 was computed at the signed-off bump alignment
  only. Its power differs from release 1.0's by 0.003 mW, so the other
  alignments of run 9 were not run again.
