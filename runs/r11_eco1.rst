Run 11: the release 1.1 ECO
===========================

Run 11 builds release 1.1 from release 1.0's routed database (run 9's layout,
rebuilt unchanged by ``make finish``) and records its sign-off figures. The RTL
change is ``eco/rtl.patch``: a clearing write loads the cycle's own events into
the six counters and ``SOLVER_WORST``, and ``CAP[31:24]`` reads 0x01. The model
and testbench changes are ``eco/model.patch`` and ``eco/tb.patch``.

First ECO
---------

The first plan chose each spare next to the register it feeds and tapped the
nets of release 1.0 directly. It routed cleanly in under a minute, but missed
setup at SS on the saturation counter:

.. code-block:: text

   u_dl2.sat_add[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   slew 278.4  delay 206.0
   remap17475/Y (XOR2x2_ASAP7_75t_R)                      slew  97.2  delay 117.3
   ...
   u_regs._2035_/Y (OA331x1_ASAP7_75t_R)                               delay 105.6
   spare_g33_inv_0/Y (INVx2_ASAP7_75t_R)                               delay  26.4
   spare_g33_oai21_0/Y (OAI21x1_ASAP7_75t_R)                           delay  27.2
   -58.6   slack (VIOLATED)   u_regs.count_sat[2]$_SDFF_PP0_/D

The cause was the new load, not the new gates. The gates that count the four
saturation flags sat near the counter, about 75 um from the flags, so each
``SDFHx1`` flag output and the adder's parity net gained a long branch. That
slowed the counter's existing path, which had 209.7 ps of slack in release
1.0, by 195 ps.

Fix
---

The plan now places each gate that is not next to a register amid the spares
it drives and the drivers of the nets it reads, so the count of the flags sits
between the flags and the counter. A net of release 1.0 whose farthest new
branch would be over 20 um long is tapped through a spare ``BUFx2`` within
15 um of its driver. Nine nets got a buffer, among them three of the four flag
outputs. Release 1.0's slowest changed path recovered:

================================  ===========  ===========
``count_sat[2]`` setup at SS      first ECO    run 11
================================  ===========  ===========
flow's own timing                 -58.6 ps     +44.4 ps
================================  ===========  ===========

Run 11
------

``make eco1`` applied the three patches to a copy, synthesized it (74,931
cells), planned the ECO and ran it. The plan found every net it needs by its
function, and its simulation of the patched netlist against the synthesized
patched RTL agreed on all 9,884 registers:

.. code-block:: text

   eco1_plan: 73 patch gates give their intended functions on 8192 vectors
   eco1_plan: 9884 registers compared with the synthesized patched RTL, 0 differ
   eco1_plan: 73 spares used, 23 registers rewired, plan in build/eco1/plan/plan.tcl

The detailed route of the changed nets ended with no violation, and
``check_antennas`` found none. ``make eco1-equivalence`` proved the ECO's
netlist equal to the patched RTL in 95 s. ``make eco1-signoff-record`` then ran
the whole sign-off of ``cfr_eco1`` with ``--record`` in 29 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  slack        36 of 36 items passed, 776 s
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  gatesim      24 of 24 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in ports, pins, pin order, outline,
placement, base layers or the clock tree, and the goals read 0 cells added,
removed, moved and resized, with 157 nets rerouted. The mutant check drew from
the patched RTL and caught 28 of 30 and 18 of 20, with release 1.0's four
survivors. The project's own checks on release 1.1 (``make eco1-checks``) all
passed: loop slack +254.3 ps at SS and +622.3 ps at FF routed, the floorplan
check, SLVT 26.7%, ``dsp_clk`` insertion 233.6 ps and skew 23.8 ps at SS (151.1
ps and 21.0 ps at FF), utilization 62.3%, the scan shift through all sixteen
chains and the four-state run of the patched RTL. ``make eco1-handoff`` wrote
the views of release 1.1, and both of their checks passed (largest model
difference 1.6 ps).

==============================  =================  =================
figure                          release 1.0        release 1.1
                                (run 9)            (run 11)
==============================  =================  =================
setup slack, SS func            +27.3 ps           +27.3 ps
setup slack, FF func            +333.5 ps          +333.5 ps
hold slack, FF shift            +6.3 ps            +6.7 ps
hold slack, FF func             +8.1 ps            +8.6 ps
hold slack, SS                  +20.6 ps           +20.6 ps
loop slack routed, SS / FF      +254.3 / +622.3    +254.3 / +622.3
``dsp_clk`` insertion, skew SS  233.5 / 23.7 ps    233.6 / 23.8 ps
static IR drop (estimate)       2.36% VDD          2.36% VDD
power, workload (estimate)      49.466 mW          49.469 mW
wire length                     444,819 um         447,611 um
vias                            818,010            819,268
spares used                     none               73 of 864
nets rerouted                   none               154, and 3 moved
layers changed                  none               M1 to M7, V1 to V6
cells added, removed, moved     none               0, 0, 0
==============================  =================  =================

The spares used, with place and driven net, are in
``build/eco1/plan/spares_used.rpt``, and the changed layers in
``build/eco1/finish/layers.rpt``. *Greenstone-CFR integration notes* lists
the spares left by kind.

Not run or weak
---------------

- The ECO changes 13 masks (M1 to M7 and V1 to V6), because the nets it
  taps are rerouted whole. Holding the other wiring and the upper metals
  as fixed shapes was not tried.
- The new runs of the bench place clears by relying on two rules of the
  bridge that the interface now states (a read counts before its cycle's
  events, and reads and writes take equally long). Clears after saturation
  are tested only on ``CNT_CADENCE``. Gate-level runs of the new bench passed
  in sign-off's ``gatesim``.
- The review's finding that a read and a clear still lose up to 48 cycles of
  events is documented, not fixed.
- Extra mutant draws with ``--seed 2`` and ``--seed 3`` left 6 and 9
  survivors (none in the changed logic), and their reasons were not worked
  out.
