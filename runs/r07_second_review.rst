Run 7: second review, new RTL freeze, whole sign-off
====================================================

A second review of the plan worked three cases through it (R13 to R15 in
*Greenstone-CFR design review*). Each was turned into a testbench segment and
run first on the frozen RTL of runs 3 to 6 (commit dd7d859), with the new
testbench and cases in a copy of the repository.

Cases on the old RTL
--------------------

The staging case (R13, ``tables`` run) and the solver spacing case (R14,
``clusters`` run) matched the model. The threshold change inside a window
(R15, ``strobe`` run) did not. The clusterers took their settings at the first
window start after the mark, so pass one and pass two switched at different
samples, and a peak after the mark was cut to the old threshold:

.. code-block:: text

   fail run/test=strobe: BENCH FAIL strobe: 5 error(s) ... sample 5331 ...
       matches neither outcome: got 04ea00e0f727fd36
   fail run/test=tables: ... sample 5795 (beat at cycle 46560):
       expected ff140030008cff47, got ff140030008cff48
   fail run/test=dsp_reset: ... sample 4677 (beat at cycle 37616):
       expected 0134fab801870836, got 0134fab901880835

The ``tables`` miss lies in its drain segment, whose disabling mark falls
inside a window, and the old RTL also read ``STATUS.IDLE`` at 0 where the new
bound of 94 samples expects 1. The ``dsp_reset`` run's enabling mark also
falls inside a window. With the error stop lifted, the ``strobe`` run showed the
mixed windows failing at samples 5693 to 5729 and 5831 to 5865.

Fix
---

Commit 8f19eae switches each clusterer's enable, threshold and
regularization at the marked composite. Each entry keeps one bit for whether
it came before or after the window's mark, the pool hands each booked peak its
own threshold, and the solver's excess unit divides by it. A cluster takes
``LAMBDA`` as it stands at its window's last sample. The specification
(sections Clusterer, Solver and Settings and the mark) and the model changed
with it, and the RTL freeze moved to this commit. All nine runs pass on it,
and the unit testbenches of the clusterer, pool and solver were brought to the
new ports.

A trial synthesis and placement of the change, before the whole flow, read the
insertion loop at +155.3 ps at SS against +160.3 ps on run 6, so the extra bit
costs the loop nothing that matters. The new path from the booking order
through the threshold select into the divider's first step became the
tightest at SS (+15.4 ps after routing).

Flow and sign-off
-----------------

The flow ran from synthesis to GDS on the committed sources without any
setting changed, then ``make signoff`` ran the whole sign-off with six jobs and
the project's own checks. The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 674 s
   PASS  bench        13 of 13 items passed, 957 s
   PASS  gatesim      18 of 18 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 2276 s
   PASS  ir           2 of 2 items passed, 2286 s
   PASS  mutants      2 of 2 items passed, 2563 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 6
     - run 7
   * - cells after synthesis
     - 75,747
     - 74,789
   * - flow setup WNS at SS, hold WNS
     - +17.6 ps, +10.1 ps
     - +15.4 ps, +9.9 ps
   * - sign-off setup at SS, hold at FF
     - +28.6 ps, +10.0 ps
     - +24.9 ps, +9.7 ps
   * - loop slack at SS, placed and routed
     - +160.3 ps, not run
     - +155.3 ps, +239.9 ps
   * - ``dsp_clk`` insertion and skew at SS (own check)
     - 229.7 ps, 23.9 ps
     - 230.1 ps, 26.8 ps
   * - utilization, SLVT share
     - 62.0%, 27.7%
     - 61.6%, 26.8%
   * - workload power, worst IR drop (estimates)
     - 49.2 mW, 2.75%
     - 49.4 mW, 2.75%
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20

The project's checks all passed: loop slack on the placed and, for the first
time, on the routed layout, the floorplan check, the scan shift through all
16 chains, SLVT, clock tree, utilization, the four-state run, and the new
check of the hand-off views (249 ports in every view, smallest slow to fast
clock-to-output ratio 1.62).

Open after this run
-------------------

The mutant check drew new mutants from the changed netlist, and two of its six
survivors are new: a constant bit in pass two's interpolator adder and the
capture condition of the late bits in the pool. Both were answered with tests
after this run, and the whole sign-off of run 8 ran with them. The DRC deck
again ran on 47 of the die's 234 windows. Figures through the SRAMs rest on
their typical-only views and are estimates.
