Run 9: spare cells, the grid for every bump alignment, and the recorded figures
===============================================================================

Run 9 adds two things that a production hand-off needs to the signed-off layout
of run 8: spare cells for metal-only fixes, and a power grid that meets the IR
limit wherever the SoC places the block under its bumps. The RTL (frozen at
8f19eae), the constraints and the floorplan are those of run 8. Because the
figures moved, ``make signoff-record`` wrote them to runs/signoff.csv, and this
record says why they moved.

Spare cells
-----------

The new stage ``spares`` runs after the scan stitch and places 864 cells in 64
groups, shared out over 8 x 6 tiles of the core by the cell area that global
placement left in each (specification, section Spare cells). It wrote:

.. code-block:: text

   Spare cells: 864 in 64 groups, 32 scan flops on dsp_clk

A trial route on the run 8 grid placed and routed them with no router
violation and the timing of run 8 (+15.4 ps setup at SS, +9.8 ps hold at FF in
the flow's own figures). All 864 reached the final netlist, because the gates
and tie cells carry ``dont_touch`` and the flip-flops, which can't, have no
load for repair to act on. On that trial layout, sign-off's ``structure``,
``equiv`` and ``placement`` checks passed with no entry for the spares:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 48 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 90 s

Bump alignment
--------------

Run 8's drop of 2.75% on VDD was computed with the SoC's bump grid at one offset
from the block. The drop is highest at the SRAM supply pins, so the alignments
that can give the most drop leave the SRAM in a south corner farthest from the
nearest bump of one rail, with six bumps of that rail on the die. A scan of the
bump offsets over one 50 um pitch, counting the bumps whose pad covers an M9
strap, found those alignments, and ``signoff run signoff/cfr.toml --only ir``
ran each with its own feed points (``-D bumps=FILE``) and its own ``--out``. On
run 8's layout:

.. code-block:: text

   FAIL  ir  drop/VDD: 4.7536 % (at most 3), 33.3 mV at u_dl1.u_sram.u_macro (10.52, 12.96)
   FAIL  ir  drop/VDD: 4.4803 % (at most 3), 31.4 mV at u_dl2.u_sram.u_macro (169.064, 12.96)
   FAIL  ir  drop/VSS: 4.8166 % (at most 3), 33.7 mV at u_dl1.u_sram.u_macro (10.52, 12.576)

The currents that the check wrote (``ir/VDD.current.csv``) show the cause. The
solver draws each SRAM's 2 mW from the middle of its M4 supply straps. From
there the current crowded into the two core M5 straps that cross the macro
5.4 um apart, through one M5 to M6 via stack (0.71 mA) and along one 0.288 um
M6 strap, which left about 8 mV between the macro and the cells beside it at
every alignment. The rest, about 25 mV at the worst alignment, fell along the
M8 and M9 mesh over the 45 um to the nearest bump.

Two changes followed, both on layers that signals use little or not at all:

- Each SRAM has a grid of its own, with straps of each rail every 2.16 um on
  M5 and M6 and every 4.32 um on M7, joined to its M4 straps and to M8. The
  macro grid has no halo: with the first try's halo of 2.16 um, the core
  straps stopped short of the macro and the M2 rail of the first row beside
  three macros had no via up over 22 um (PDN-0257).
- The M8 and M9 straps of each rail run every 5.4 um instead of 10.8, at the
  same 1.6 um width, which doubles the mesh. The tech LEF allows at most
  2.0 um on M8 and M9, and straps this wide need 1 um of spacing, so the rails
  are interleaved evenly 2.7 um apart.

The same alignments on run 9:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - VDD bump offset from the die centre
     - VDD, run 8
     - VSS, run 8
     - VDD, run 9
     - VSS, run 9
   * - +8.4, -23.0 (run 8), +7.6, -23.0 (run 9)
     - 4.75%
     - 3.18%
     - 2.36%
     - 1.04%
   * - -12.0, -23.0 (run 8), -7.4, -23.0 (run 9)
     - 4.48%
     - 3.21%
     - 2.05%
     - 1.04%
   * - -20.2, +2.0
     - 2.04%
     - 4.82%
     - 0.99%
     - 1.92%
   * - +20.2, +2.0
     - not run
     - not run
     - 0.99%
     - 1.69%
   * - -12.5, -12.5, grid centred on the die
     - 2.75%
     - 2.10%
     - 1.28%
     - 1.08%
   * - +11.6, -18.8, VDD farthest from ``u_krn0``
     - not run
     - not run
     - 1.06%
     - 1.09%
   * - +22.4, +6.2, VDD farthest from ``u_lag``
     - not run
     - not run
     - 1.03%
     - 1.23%

The offsets of the worst alignments moved a little because the M9 straps moved.
The worst is now 2.36% on VDD at +7.6, -23.0 um, and the sign-off
configuration's feed points are those of that alignment
(``make power-sources``).

Layout
------

The grid change reran the flow from the power grid on. The DEF and netlist of
the trial build and of run 9 are identical.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 8
     - run 9
   * - flow setup WNS at SS, TNS, hold WNS
     - +15.4 ps, 0, +9.9 ps
     - +19.0 ps, 0, +9.4 ps
   * - standard-cell area, utilization
     - 13,544 um2, 61.6%
     - 13,687 um2, 62.3%
   * - cells, taps and fillers left out
     - 83,735
     - 85,155
   * - final global route overflow, router violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 26.8%
     - 26.7%

Sign-off
--------

``make signoff-record`` ran the whole sign-off with six jobs on run 9 and
wrote its figures to runs/signoff.csv. The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 614 s
   PASS  gatesim      20 of 20 items passed, 1601 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 1853 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The new outline goal reads ``die_area_um2 pass 23291 (at most 23291)``. The
figures that moved, and why:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 8
     - run 9
     - cause
   * - setup slack, func SS
     - +24.9 ps
     - +27.3 ps
     - a new placement; pass two's interpolator now binds
   * - hold slack, worst (shift FF)
     - +9.7 ps
     - +6.3 ps
     - a new placement; ``scan_in[0]`` into the input stage
   * - cell area
     - 11,945.3 um2
     - 12,088.2 um2
     - 91 um2 of spare cells and more repair
   * - wire length
     - 440,845 um
     - 444,819 um
     - the spare cells' tie nets and the new placement
   * - workload power
     - 49.42 mW
     - 49.47 mW
     - the spare cells' leakage and the new placement
   * - static IR drop, VDD
     - 2.75% (centred bumps)
     - 2.36% (worst alignment)
     - the denser mesh and the SRAM grids, at the worst alignment

The spare flip-flops carry the slowest clock edge of the block, 53.4 ps at TT
against the 60 ps limit of the ``clocks`` check, at
``spare_g00_sdff_0/CLK``. Every port register stays within the skew bound
(9.4 ps of 50.9 ps at SS).

The project's checks passed on run 9: loop slack +163.2 ps at SS and
+565.4 ps at FF placed, +254.3 ps and +622.3 ps routed; ``dsp_clk`` insertion
233.5 ps and skew 23.7 ps at SS, 151.0 ps and 21.0 ps at FF; SLVT 26.7%;
utilization 62.3%; the floorplan check (9,917 scan flip-flops, the spares
included); the scan shift through all sixteen chains; the four-state run; and
the hand-off views of both modes with their model check (every port within
1.6 ps of the block's own timing, 8 ps allowed). The equivalence job proved the
placed netlist in 331 s and the routed netlist in 341 s.

Not run
-------

The DRC deck ran on 47 of the 234 windows, as in every whole run, and the
earlier extra draws were made on run 8's GDS, not on this one. The SRAMs are
empty cells in the GDS. Power and IR drop rest on the typical-only SRAM views
and are estimates. The IR figures of the alignments other than the signed-off
one come from ``--only ir`` runs, not from a whole sign-off.
