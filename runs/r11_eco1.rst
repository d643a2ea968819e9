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

``make test-eco1-plan`` runs the same plan against the synthesized RTL of
release 1.0 instead, and its check stops as it must, naming exactly the 23
changed registers:

.. code-block:: text

   eco1_plan: 9884 registers compared with the synthesized patched RTL, 23 differ
   The plan's check failed against release 1.0's RTL, as it must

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

Spares used
-----------

The 73 spares that release 1.1 rewired, from ``build/eco1/plan/spares_used.rpt``
(place of the cell's origin, and its distance from the point that the plan aimed
at):

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 10 10 24

   * - spare
     - cell
     - x (um)
     - y (um)
     - off (um)
     - drives
   * - ``spare_g11_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 45.52
     - 77.22
     - 20.7
     - ``eco1_solver_worst_1_d``
   * - ``spare_g11_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 41.20
     - 77.49
     - 19.9
     - ``eco1_count_peaks1_0_old_n``
   * - ``spare_g11_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 41.58
     - 77.22
     - 22.3
     - ``eco1_count_peaks1_1_old_n``
   * - ``spare_g11_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 43.42
     - 77.49
     - 24.1
     - ``eco1_count_dropped_1_d``
   * - ``spare_g13_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 44.60
     - 91.53
     - 24.2
     - ``eco1_solver_worst_2_d``
   * - ``spare_g13_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 41.15
     - 91.80
     - 2.2
     - ``eco1_cadence_clear_n``
   * - ``spare_g13_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 43.09
     - 91.53
     - 33.2
     - ``eco1_count_cadence_0_d``
   * - ``spare_g20_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 52.38
     - 55.08
     - 25.1
     - ``eco1_peaks1_clear_n``
   * - ``spare_g20_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 54.49
     - 55.08
     - 25.3
     - ``eco1_count_peaks2_1_d``
   * - ``spare_g21_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 66.85
     - 58.86
     - 12.9
     - ``eco1_tap_0125``
   * - ``spare_g21_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 62.37
     - 59.40
     - 7.1
     - ``eco1_count_peaks2_1_old_n``
   * - ``spare_g21_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 62.59
     - 59.40
     - 15.7
     - ``eco1_peaks2_clear_n``
   * - ``spare_g21_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 64.48
     - 59.13
     - 15.6
     - ``eco1_count_peaks1_2_d``
   * - ``spare_g22_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 54.70
     - 74.25
     - 14.2
     - ``eco1_solver_worst_0_d``
   * - ``spare_g22_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 54.92
     - 73.71
     - 13.7
     - ``eco1_tap_0126``
   * - ``spare_g22_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 51.03
     - 74.52
     - 7.2
     - ``eco1_count_dropped_1_old_n``
   * - ``spare_g22_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 51.52
     - 74.79
     - 11.8
     - ``eco1_count_cadence_0_old_n``
   * - ``spare_g22_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 52.06
     - 73.98
     - 8.2
     - ``eco1_peaks1_clear``
   * - ``spare_g22_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 52.43
     - 74.25
     - 11.2
     - ``eco1_peaks2_clear``
   * - ``spare_g22_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 53.19
     - 74.25
     - 10.1
     - ``eco1_count_peaks1_0_d``
   * - ``spare_g23_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 66.26
     - 81.00
     - 2.6
     - ``eco1_count_realign_0_d``
   * - ``spare_g23_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 67.07
     - 81.00
     - 11.7
     - ``eco1_tap_u_pred1_01811``
   * - ``spare_g23_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 62.80
     - 81.54
     - 9.6
     - ``eco1_dropped_clear_n``
   * - ``spare_g23_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 62.69
     - 81.27
     - 15.9
     - ``eco1_count_peaks1_2_old_n``
   * - ``spare_g23_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 63.88
     - 81.54
     - 2.7
     - ``eco1_realign_clear``
   * - ``spare_g23_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 63.77
     - 81.27
     - 13.9
     - ``eco1_cadence_clear``
   * - ``spare_g23_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 65.02
     - 81.54
     - 12.0
     - ``eco1_count_peaks1_1_d``
   * - ``spare_g24_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 55.62
     - 103.41
     - 24.1
     - ``eco1_solver_worst_4_d``
   * - ``spare_g24_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 51.68
     - 103.14
     - 14.3
     - ``eco1_solver_worst_6_old_n``
   * - ``spare_g24_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 51.89
     - 103.14
     - 11.2
     - ``eco1_solver_worst_7_old_n``
   * - ``spare_g24_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 52.16
     - 102.87
     - 12.1
     - ``eco1_worst_clear_n``
   * - ``spare_g24_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 53.08
     - 103.14
     - 15.6
     - ``eco1_worst_load``
   * - ``spare_g24_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 53.84
     - 103.14
     - 23.7
     - ``eco1_solver_worst_6_d``
   * - ``spare_g25_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 66.53
     - 105.30
     - 26.0
     - ``eco1_solver_worst_5_d``
   * - ``spare_g25_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 63.88
     - 105.57
     - 2.1
     - ``eco1_cap_hit_n``
   * - ``spare_g25_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 64.21
     - 105.57
     - 13.1
     - ``eco1_cap_busy``
   * - ``spare_g25_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 65.02
     - 105.30
     - 29.9
     - ``eco1_count_dropped_2_d``
   * - ``spare_g26_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 60.37
     - 112.86
     - 24.9
     - ``eco1_bus_rdata_24_d``
   * - ``spare_g26_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 60.53
     - 113.13
     - 9.9
     - ``eco1_tap_2348``
   * - ``spare_g26_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 56.59
     - 112.59
     - 5.4
     - ``eco1_worst_load_n``
   * - ``spare_g26_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 57.78
     - 112.32
     - 3.1
     - ``eco1_cap_read``
   * - ``spare_g26_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 57.94
     - 112.59
     - 27.6
     - ``eco1_solver_worst_7_d``
   * - ``spare_g27_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 84.51
     - 46.44
     - 10.9
     - ``eco1_count_sat_0_d``
   * - ``spare_g27_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 81.22
     - 46.71
     - 5.7
     - ``eco1_count_sat_1_old_n``
   * - ``spare_g27_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 81.43
     - 46.71
     - 0.3
     - ``eco1_sat_two_up``
   * - ``spare_g27_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 81.76
     - 46.71
     - 1.4
     - ``eco1_sat_two_n``
   * - ``spare_g27_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 82.08
     - 46.71
     - 0.6
     - ``eco1_sat_neither``
   * - ``spare_g27_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 83.16
     - 46.71
     - 9.6
     - ``eco1_count_sat_1_d``
   * - ``spare_g28_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 77.60
     - 66.42
     - 10.2
     - ``eco1_tap_1972``
   * - ``spare_g28_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 73.06
     - 66.42
     - 6.3
     - ``eco1_count_peaks2_0_old_n``
   * - ``spare_g28_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 73.71
     - 66.42
     - 8.8
     - ``eco1_count_peaks2_2_old_n``
   * - ``spare_g28_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 74.74
     - 66.42
     - 5.9
     - ``eco1_sat_clear``
   * - ``spare_g28_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 75.38
     - 66.42
     - 18.4
     - ``eco1_count_peaks2_0_d``
   * - ``spare_g29_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 86.51
     - 75.06
     - 26.5
     - ``eco1_count_peaks2_2_d``
   * - ``spare_g30_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - 80.14
     - 88.83
     - 22.8
     - ``eco1_solver_worst_3_d``
   * - ``spare_g30_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 80.62
     - 88.83
     - 12.0
     - ``eco1_tap_1967``
   * - ``spare_g30_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 75.87
     - 88.29
     - 12.1
     - ``eco1_count_dropped_2_old_n``
   * - ``spare_g30_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 76.09
     - 88.29
     - 9.5
     - ``eco1_count_dropped_0_old_n``
   * - ``spare_g30_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 77.11
     - 88.29
     - 19.3
     - ``eco1_dropped_clear``
   * - ``spare_g30_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 77.87
     - 88.56
     - 24.5
     - ``eco1_count_dropped_0_d``
   * - ``spare_g33_inv_0``
     - ``INVx2_ASAP7_75t_R``
     - 99.58
     - 50.76
     - 10.4
     - ``eco1_count_sat_2_old_n``
   * - ``spare_g33_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 99.90
     - 50.22
     - 9.5
     - ``eco1_sat_clear_n``
   * - ``spare_g33_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 100.01
     - 49.95
     - 10.0
     - ``eco1_sat_all_n``
   * - ``spare_g33_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 100.44
     - 50.22
     - 22.5
     - ``eco1_sat_mixed_n``
   * - ``spare_g33_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
     - 101.20
     - 50.22
     - 24.8
     - ``eco1_count_sat_2_d``
   * - ``spare_g39_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 132.19
     - 22.14
     - 4.5
     - ``eco1_tap_0124``
   * - ``spare_g40_aoi21_0``
     - ``AOI21x1_ASAP7_75t_R``
     - 120.80
     - 43.74
     - 19.6
     - ``eco1_sat_parity``
   * - ``spare_g40_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 119.83
     - 43.20
     - 4.7
     - ``eco1_sat_both_ab``
   * - ``spare_g40_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 120.15
     - 43.20
     - 1.0
     - ``eco1_sat_both_cd``
   * - ``spare_g41_aoi21_0``
     - ``AOI21x1_ASAP7_75t_R``
     - 130.73
     - 39.42
     - 5.6
     - ``eco1_sat_pair_ab``
   * - ``spare_g41_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 130.57
     - 39.96
     - 8.8
     - ``eco1_sat_parity_nor``
   * - ``spare_g50_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 147.91
     - 40.50
     - 5.2
     - ``eco1_tap_0121``
   * - ``spare_g51_buf_0``
     - ``BUFx2_ASAP7_75t_R``
     - 150.39
     - 45.90
     - 9.8
     - ``eco1_tap_0122``

Nets rerouted
-------------

The ECO removed the wires of 154 nets and routed them again
(``build/eco1/finish/rerouted_nets.rpt``): the 73 new nets ``eco1_*``, the
19 tie nets of the groups used, whose pins moved to the logic, and these
62 nets of release 1.0 that gained or lost a pin:


``_0121_``, ``_0122_``, ``_0123_``, ``_0124_``, ``_0125_``, ``_0126_``, ``_0127_``, ``_0128_``, ``_0129_``, ``_0130_``, ``_0131_``, ``_0132_``, ``_0133_``, ``_0140_``, ``_0141_``, ``_1967_``, ``_1972_``, ``_1973_``, ``_2247_``, ``_2348_``, ``_2349_``, ``_2588_``, ``_2589_``, ``_2590_``, ``_2591_``, ``_2592_``, ``_2593_``, ``net15373``, ``net4991``, ``u_pred1._01811_``, ``u_regs._0281_``, ``u_regs._0309_``, ``u_regs._0643_``, ``u_regs._0665_``, ``u_regs._0666_``, ``u_regs._0668_``, ``u_regs._0669_``, ``u_regs._0717_``, ``u_regs._0718_``, ``u_regs._0742_``, ``u_regs._0759_``, ``u_regs._0796_``, ``u_regs._0821_``, ``u_regs._0822_``, ``u_regs._0823_``, ``u_regs._0847_``, ``u_regs._0880_``, ``u_regs._0881_``, ``u_regs._0882_``, ``u_regs._0905_``, ``u_regs._0928_``, ``u_regs._0929_``, ``u_regs._0930_``, ``u_regs._1444_``, ``u_regs._1460_``, ``u_regs._1461_``, ``u_regs._1462_``, ``u_regs._1463_``, ``u_regs._1464_``, ``u_regs._1465_``, ``u_regs._1466_``, ``u_regs._1467_``.

The router also moved the wiring of 3 neighbouring nets: ``u_pool._01368_``, ``u_regs._0680_``, ``u_regs._0743_``.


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
