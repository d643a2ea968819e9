Run 31: cfr_pool8 signed off at the bump alignment that reads the most on its layout
====================================================================================

Run 30 found that on the derivative's layout of the mended RTL the alignment that leaves
``u_dl2`` farthest from a VDD bump (-5.0, -25.0 um) reads 1.419% of VDD, against 1.414%
at its mirror (+5.5, -25.0 um), at which the derivative had been signed off. Commit
2470cee moves the derivative's sign-off configuration to the first of them
(``BUMP_VDD_OFFSET`` in its settings and ``signoff/cfr_pool8_power_sources.toml``, written
by ``make CELL=cfr_pool8 power-sources`` and equal to run 30's file of that alignment).
Run 31 is ``make CELL=cfr_pool8 signoff-cell SIGNOFF_FLAGS=--record`` on that commit, on
the build folder of run 30, in 69 minutes. Every power and IR figure, and every figure
through the SRAMs, rests on the typical-only SRAM views and is an estimate.

Layout
------

The settings file is an input of every layout stage, so the flow ran again from the
floorplan on. The routed DEF and netlist equal run 30's byte for byte; the GDS differs
only in the date that its library header carries.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 834 s
   PASS  ir           2 of 2 items passed, 2790 s
         pass drop/VDD: 1.4186 % (at most 3), 9.93 mV at u_cfr.u_dl2.u_sram.u_macro
   PASS  mutants      2 of 2 items passed, 3367 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr_pool8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 19 recorded figures came out equal to those run 28 recorded, so runs/signoff.csv
did not change; the IR drop is not among them. Every check of the project's own in
``make signoff-cell`` passed: loop slack placed and routed, floorplan, SLVT share
(15.4%), clock tree (240.3 ps latest, 31.6 ps skew at SS), utilization (59.6%), scan
shift, hold cells (1,794), port arrivals, the four-state check, the hand-off views and
their models, and the routed netlist EQUIVALENT to the RTL.
