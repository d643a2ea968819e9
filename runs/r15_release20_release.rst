Run 15: the release run of release 2.0
======================================

Run 15 is the release run of release 2.0. A fresh clone of commit 4b1c648 was
built into an empty build folder with ``make signoff``, and ``make release``
followed on the layout that it left. The clone's ``tb/cfr_tb.sv``,
``tb/cfr_xcheck_tb.sv`` and ``tb/models/`` equal the locked testbench, which
the ``lock`` check confirmed.

make signoff
------------

The flow rebuilt run 14's layout: the routed DEF is bit for bit that of run 14,
now with the stages before the clock tree on 4 threads under ``make finish``
(commit a40e754). The whole sign-off passed every check and held its 19
recorded figures and both of its figures with a scale to run 14's:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1777 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/cfr_solver.sv:96: u_solver.shift_now[1] stuck at 0 ...
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the project's own passed after it, with run 14's figures:

.. code-block:: text

   Loop check passed
   Floorplan check passed
   SLVT check passed: 30.9% of cells are SLVT, at most 35%
   Clock tree check passed at ss: insertion 228.1 ps mean and 242.4 ps max, skew 33.1 ps
   Clock tree check passed at ff: insertion 142.0 ps mean and 151.0 ps max, skew 21.2 ps
   Utilization check passed: 61.5% of the core, at most 70%
   scan: PASS
   Hold cell check passed: 1884 hold repair cells, at most 2600
   xcheck: PASS

The hand-off views of both modes were written and passed their checks:

.. code-block:: text

   Ports: 249 in cfr_func_ss.lib, 249 in the LEF, 249 in the netlist
   Scan ports in cfr_shift_ss.lib: 32 of 32 with arcs
   Clock-to-output of func: 99 outputs, smallest slow to fast ratio 1.70 on m_axis_tdata[42]
   Hand-off check passed
   Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -2.2 ps (func_ss apb_prdata[12] setup)

The LEF's 251 pins (the 249 signal ports and the two supplies) equal release
1.0's pin for pin, in name, direction, use, layer, shape, place and order; only
the obstructions differ, 81,371 rectangles against 83,001 on the same layers.
The two files were compared by parsing each pin's name, direction, use, layers
and rectangles and the order of the pins, against release 1.0's LEF from its
own ``make handoff``.

make release
------------

``make release`` ran the sign-off command with ``--release`` on the same
layout, into a report folder of its own, and passed with the release flag set
and nothing open or left out. At a release the mutant check counts the
testbench alone, which caught 26 of 30 and 18 of 20; the clock gating bench
catches three of its four survivors (``u_dl1.read_now`` stuck at 1, ``flush``
stuck at 1 in ``u_dl2``'s SRAM gate, ``u_dl2.read_now`` inverted) outside the
release bars.

.. code-block:: text

   signoff run signoff/cfr.toml -j 6 --release --out build/signoff/release
   PASS  mutants      2 of 2 items passed, 1718 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Hand-off check passed
   Model check PASSED: 4 views, 988 ports, every difference within 8.0 ps, largest -2.2 ps (func_ss apb_prdata[12] setup)

``report.json`` of the release folder reads the verdict PASS with the release
flag set and no check left out. ``make signoff`` took 37 min and ``make
release`` 30 min.

CI
--

Beside the release run, ``.ci/run`` on another fresh clone of commit 4b1c648
with an empty HOME passed in 865 s.

Not checked
-----------

The release run repeats what ``make signoff`` and ``make release`` contain. The
equivalence proof of the routed netlist and the IR drop at other bump
alignments were run on run 14's identical layout only (record r14_release20).
