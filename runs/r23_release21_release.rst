Run 23: release 2.1 rebuilt from a fresh clone, signed off and released
=======================================================================

Run 23 took a fresh clone of the release commit 27c9f57 with an empty build
folder and ran ``make signoff``, which builds and judges ``cfr`` and then
``cfr_pool8``, and then ``make release``, which applies the sign-off command's
release bars to both layouts and writes and checks their hand-off views again.
The locked limits are those that the clone carries in ``signoff/``. CI and a
second build of both cells from the head ran beside it, so its durations are
not a measure of the flow.

Sign-off
--------

Both whole sign-offs passed, and the record check held every recorded figure
to runs 21 and 22:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=75177 die_area_um2=23291 core_area_um2=21973 cell_area_um2=11841
            wire_length_um=4.8567e+05 power_mw=35.422 setup_slack_ns=0.018943 hold_slack_ns=0.01001 ...
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=80511 die_area_um2=24877 core_area_um2=23515 cell_area_um2=12618
            wire_length_um=5.133e+05 power_mw=37.536 setup_slack_ns=0.033809 hold_slack_ns=0.00949 ...
   SIGNOFF PASS cfr_pool8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After each sign-off the project's own checks passed on the same layout:

.. code-block:: text

   cfr        Loop check passed (placed and routed); Floorplan check passed
              SLVT check passed: 26.2% of cells are SLVT, at most 35%
              Clock tree check passed at ss: insertion 219.7 ps mean and 233.3 ps max, skew 25.0 ps
              Clock tree check passed at ff: insertion 138.9 ps mean and 147.5 ps max, skew 18.8 ps
              Utilization check passed: 61.2% of the core, at most 70%
              SCAN PASS: every chain shifted the pattern through (16 chains)
              Hold cell check passed: 1778 hold repair cells, at most 2600
              xcheck: PASS; Hand-off check passed
              Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -2.2 ps
              Verdict: EQUIVALENT (exit 0), routed netlist against the RTL, 210 s
   cfr_pool8  Loop check passed (placed and routed); Floorplan check passed
              SLVT check passed: 23.9% of cells are SLVT, at most 35%
              Clock tree check passed at ss: insertion 222.2 ps mean and 243.4 ps max, skew 32.2 ps
              Clock tree check passed at ff: insertion 138.8 ps mean and 154.0 ps max, skew 23.7 ps
              Utilization check passed: 60.5% of the core, at most 70%
              SCAN PASS: every chain shifted the pattern through (16 chains)
              Hold cell check passed: 1790 hold repair cells, at most 2600
              xcheck: PASS; Hand-off check passed
              Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -1.8 ps
              Verdict: EQUIVALENT (exit 0), routed netlist against the RTL, 73 s

``make signoff`` ended with exit 0.

Release bars
------------

``make release`` ran ``signoff run signoff/CELL.toml --release`` for each cell
into ``build/CELL/signoff/release``, and then ``make handoff`` again. Both
passed every release bar and the record check, and ``make release`` ended
with exit 0:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1836 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Hand-off check passed
   Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -2.2 ps (func_ss apb_prdata[23] setup)

   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr_pool8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Hand-off check passed
   Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -1.8 ps (shift_ss apb_prdata[25] setup)

At a release the testbench alone counts for the mutants. The release draw of
``cfr`` caught 28 of 30 over all modules and 18 of 20 in control logic, with
mutants 1 (``rtl/cfr_solver.sv:96``, which no port-level test can see) and 9,
91 and 105 surviving the testbench. The clock gating bench catches 9, 91 and
105, as in the sign-off draw (*Testbench*, section Mutants that no test can
catch). The release draw of ``cfr_pool8`` caught 30 of 30 and 20 of 20.
Coverage read 99.4% of lines and 98.2% of branches with the testbench alone on
both cells.

The same layouts
----------------

The build folders of runs 21 and 22 were lost with the machine's cache before
this run, so their files could not be compared with run 23's. Every figure
that runs 21 and 22 recorded came out the same to the last digit written. Both
cells were also built a second time from the head in the project's build
folder, whose sources differ from 27c9f57 only in documents and run records.
The two builds agree: the synthesized netlists, the routed DEFs and the
routed netlists are equal byte for byte, and the GDS files differ only in the
date stamps of the library header and of each structure header (1 BGNLIB and
267 BGNSTR records of ``cfr``, 1 and 265 of ``cfr_pool8``; every other of the
13,268,911 and 14,173,842 records is equal). For later rebuilds:

.. code-block:: text

   d4c09f671f6f5bec2ae55845c34899a8d02b2bbf82c50eb351ef774eaf417abc  build/cfr/synth/cfr.v
   545b6116bd70eb82219874c36ea7147973432212bd964a7e313c63c094f3fb33  build/cfr/finish/cfr.def
   032ebedf880be4a54cc54cbdd012505d3f22ff2bcbf46cfbf748fa17d109b3d8  build/cfr/finish/cfr.v
   44150d0167e0155ccde732992abd03e1ad6b944a5b8c32da64def8bf606fafaa  build/cfr_pool8/synth/cfr_pool8.v
   b75250ff067088a3a60f5f383dad5a638f4c667deffc03a6de14bcd7fcbe39ac  build/cfr_pool8/finish/cfr_pool8.def
   89e2aeaf6a78db2333f05ea349bde0b1693342a7782c0748196100f4aa4c41c4  build/cfr_pool8/finish/cfr_pool8.v

More DRC draws
--------------

The sign-off's DRC deck checks one draw of the die's windows per run, 47 of 234
on ``cfr`` and 54 of 266 on ``cfr_pool8``. Four more draws of each cell
(``signoff run signoff/CELL.toml --only drc --seed N`` for N = 2 to 5, each
with ``--out`` of its own) ran on the head's build, whose GDS differs from run
23's only in date stamps, and all eight passed with no violation:

.. code-block:: text

   cfr        --seed 2  PASS  drc  3 of 3 items passed, 1206 s
   cfr        --seed 3  PASS  drc  3 of 3 items passed, 1289 s
   cfr        --seed 4  PASS  drc  3 of 3 items passed, 1396 s
   cfr        --seed 5  PASS  drc  3 of 3 items passed, 1361 s
   cfr_pool8  --seed 2  PASS  drc  3 of 3 items passed, 1378 s
   cfr_pool8  --seed 3  PASS  drc  3 of 3 items passed, 1365 s
   cfr_pool8  --seed 4  PASS  drc  3 of 3 items passed, 1540 s
   cfr_pool8  --seed 5  PASS  drc  3 of 3 items passed, 1526 s

The draws overlap, and which windows the five draws of each cell reached
together was not worked out, so the share of each die that DRC has seen is not
known; on release 1.0's layout 28 draws reached 221 of the 234 windows of
``cfr``'s die.

CI
--

``.ci/run`` from another fresh clone of 27c9f57, with an empty ``HOME``, passed
in 989 s on 15 cores while this run's sign-off went on beside it, with both
cells side by side. A first attempt under ``env -i``, which also cleared the
machine's ``FLOW_HOME``, stopped at synthesis, which could not find the kit's
Liberty files; CI takes the kit's place from the machine's environment, as
``tools/README.rst`` says.

Not checked
-----------

The hand-off views rest on the flow's own extraction. The SRAMs are empty
cells in the GDS, and power, IR drop and the paths through the SRAMs rest on
their typical-only views and are estimates. The bump alignments other than the
signed-off one were not run again; they are runs 21 and 22's.
