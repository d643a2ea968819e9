Run 10: release 1.0 from a fresh clone
======================================

Run 10 is the release run of Greenstone-CFR 1.0. It cloned commit 7e6d9d6 into
a new folder, linked ``build/`` to an empty folder, and ran ``make signoff``,
then ``make release`` on the same layout. ``make signoff`` builds the layout
from synthesis, runs the whole sign-off held to runs/signoff.csv, the project's
own checks and the hand-off views with their checks. ``make release`` runs the
sign-off command's release bars in a report folder of its own and writes the
hand-off views again.

Rebuild
-------

The flow ran every stage from synthesis to the GDS. Its DEF and netlist are
identical to run 9's (the same checksums), so run 10 is run 9's layout built
again from the committed sources.

Whole sign-off
--------------

The verdict was SIGNOFF PASS, with the record check comparing every figure with
runs/signoff.csv and the outline goal passing:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 714 s
   PASS  gatesim      20 of 20 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1567 s
   PASS  mutants      2 of 2 items passed, 1754 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 19 recorded figures came out equal to run 9's, for example:

.. code-block:: text

   record setup_slack_ns pass 0.027333, recorded as 0.027333 (within 0.0203)
   record hold_slack_ns pass 0.006328, recorded as 0.006328 (within 0.0203)
   record power_mw pass 49.466, recorded as 49.466 (within 0.989)
   goals die_area_um2 pass 23291 (at most 23291)

The project's checks that ``make signoff`` runs after the command all passed:
loop slack +163.2 ps at SS and +565.4 ps at FF placed, +254.3 ps and +622.3 ps
routed; the floorplan check; SLVT 26.7%; ``dsp_clk`` insertion 233.5 ps and
skew 23.7 ps at SS, 151.0 ps and 21.0 ps at FF; utilization 62.3%; the scan
shift through all sixteen chains (0 of 64 bits wrong in each); the four-state
run; the hand-off check; and the model check:

.. code-block:: text

   Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -1.6 ps (shift_ss scan_in[15] setup)

Release bars
------------

``make release`` ran ``signoff run signoff/cfr.toml --release`` on the same
layout into build/signoff/release. With the release bars nothing may be open,
and the report's ``release`` flag is set. It passed with the same figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 676 s
   PASS  gatesim      20 of 20 items passed, 1746 s
   PASS  drc          3 of 3 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 1948 s
   PASS  mutants      2 of 2 items passed, 1998 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views were then written again and passed both checks:

.. code-block:: text

   Hand-off check passed
   Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -1.6 ps (shift_ss scan_in[15] setup)

The views of release 1.0 are those of build/handoff/ after this step: GDS, LEF,
netlist, SPEF at SS and FF, the SDC of ``func`` and ``shift``, and Liberty of
each mode at SS and FF.

Against the last recorded run
-----------------------------

Run 9 wrote the figures that run 10 is held to, and run 8 is the last sign-off
before the spare cells and the new grid.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - run 8
     - run 9, recorded
     - run 10
   * - setup slack, func SS
     - +24.9 ps
     - +27.3 ps
     - +27.3 ps
   * - hold slack, worst
     - +9.7 ps (FF)
     - +6.3 ps (FF, shift)
     - +6.3 ps (FF, shift)
   * - clusterer loop, routed, SS and FF
     - +239.9 ps, +618.7 ps
     - +254.3 ps, +622.3 ps
     - +254.3 ps, +622.3 ps
   * - ``dsp_clk`` insertion and skew at SS
     - 230.1 ps, 26.8 ps
     - 233.5 ps, 23.7 ps
     - 233.5 ps, 23.7 ps
   * - static IR drop, VDD and VSS
     - 2.75%, 2.10% (bumps centred)
     - 2.36%, 1.04% (worst alignment)
     - 2.36%, 1.04% (worst alignment)
   * - workload power
     - 49.4 mW
     - 49.5 mW
     - 49.5 mW
   * - cell area (sign-off), wire length
     - 11,945 um2, 440,845 um
     - 12,088 um2, 444,819 um
     - 12,088 um2, 444,819 um
   * - spare cells
     - none
     - 864
     - 864
   * - hand-off views
     - func only, ports and one ratio checked
     - func and shift at SS and FF, every port checked against the block
     - the same, written twice
   * - record check
     - not applicable
     - not applicable (written by the run)
     - passed

CI
--

``.ci/run`` ran from another fresh clone of commit 7e6d9d6 with an empty HOME
and passed in 818 s, beside the whole sign-off of this run. Its flow to
detailed placement ran its stages on four threads, where ``make finish`` runs
them on eight (make hands the routing stages' thread count down to the stages
they depend on), and gave the same placed DEF as run 9.

Not run
-------

The DRC deck checked 47 of the die's 234 windows in each of the two whole runs.
Four more draws on run 10's GDS (``signoff run signoff/cfr.toml --only drc --seed N``
for N = 2 to 5, each in a folder of its own) passed too, each in about 2,600 s
beside the release run. How many different windows these draws covered was not
counted. The 13 windows that none of run 8's 28 draws reached (11 over the SRAMs,
2 between the kernel RAMs) are not known to have been checked on this GDS
either. The SRAMs are
empty cells in the GDS. Timing through the SRAMs, power and IR drop rest on
their typical-only views and are estimates. IR drop at the alignments other
than the signed-off one comes from ``--only ir`` runs on run 9, the same
layout. The hand-off views' timing was checked against the block at each
port, but no top-level timing of eight instances was run. Four mutants survive
that no port-level test can catch (tb/README.rst). No item is pending.
