Run 5: the project's own layout checks
======================================

The project's own checks were run on the routed layout of run 5. They cover the
targets that the sign-off command does not measure, and each was also run once on a bad
input, on which it must fail. The make targets are in ``scripts/checks.mk``.

Results
-------

==============================  ================================  ==============  =======  =======
Check                           Input                             Figure          Limit    Result
==============================  ================================  ==============  =======  =======
SLVT share                      ``build/finish/cfr.v``            26.3%           35%      pass
Utilization                     ``build/finish/cfr.def``          62.1%           70%      pass
``dsp_clk`` insertion, SS       routed database and its SPEF      219.0 ps mean,  350 ps   pass
                                                                  232.1 ps max
``dsp_clk`` skew, SS            routed database and its SPEF      25.4 ps         80 ps    pass
``dsp_clk`` insertion, FF       routed database and its SPEF      138.8 ps mean,  350 ps   pass
                                                                  151.6 ps max
``dsp_clk`` skew, FF            routed database and its SPEF      20.0 ps         80 ps    pass
Scan shift, 16 chains           ``build/finish/cfr.v``            0 of 1,024      0        pass
                                                                  bits wrong
==============================  ================================  ==============  =======  =======

The SLVT share counts 85,163 standard cells (26.5% LVT, 47.2% RVT, 26.3% SLVT) and
leaves out taps, fill and the five SRAMs. Utilization is the area of standard cells,
taps and macros over the core, which is the bounding box of the rows (175.4 x 125.3 um).

The clock tree check takes the late arrival of the rising edge at all 9,710 sinks of
``dsp_clk``, the five SRAM clock pins among them, in one session per corner. The SRAMs
are among the latest sinks at both corners. On the database after the clock tree, with
wires estimated from placement, the same check read 233.7 ps mean, 250.0 ps max and
24.5 ps of skew at SS, and 151.9 ps, 167.1 ps and 26.5 ps at FF.

The utilization bound of 70% is the one that the floorplan check applies: the 54%
starting utilization plus 16 points for taps, repair and the clock tree. After the tree
and repair the layout stands at 62.1%, which leaves 7.9 points.

Bad inputs
----------

==========================  ===========================================  =====================================
Check                       Bad input                                    Failure
==========================  ===========================================  =====================================
SLVT share                  every LVT cell swapped for its SLVT twin     52.8% SLVT, above 35%
Utilization                 rows cut to 60% of their width               103.5% of the core, above 70%
Clock tree                  the scan flop farthest from the clock pin    insertion 353.8 ps max and skew
                            clocked from the port net, with no buffer    163.0 ps at SS
Scan shift                  one flop's scan input tied low               chain 7, 33 of 64 bits wrong
==========================  ===========================================  =====================================

The unbuffered sink is a real change to a copy of the clock-tree database. Its long wire
also loads the clock port, so every other arrival rose by about 100 ps:

.. code-block:: text

   Error: insertion 337.5 ps mean, 353.8 ps max, above 350 ps
   Error: skew 163.0 ps, above 80 ps
   Clock tree check FAILED at ss

Scan shift
----------

The simulator runs the final netlist without timing, with the kit's cell models for the
three thresholds and the SRAM models of the testbench. With ``scan_en`` high and both
clocks at 100 MHz, a random pattern is shifted into each chain for its length plus 63
clocks. Each of the last 64 bits at ``scan_out`` must equal the bit shifted in one
chain length earlier, inverted when the chain is of odd length, because each SDFH stage
stores the complement of the stage before it. Chains 7 and 8 hold 646 and 648 flops,
the other ``dsp_clk`` chains 647 and the ``pclk`` chain 86, as ``chains.txt`` gives
them. A run takes about 10 s.

Power feed points and IR drop
-----------------------------

``scripts/bump_sources.py`` wrote ``signoff/power_sources.toml`` from the routed DEF.
The SoC's bump grid is not yet aligned to the block, so the grid is centred on the die,
with the VDD bumps 12.5 um south-west and the VSS bumps 12.5 um north-east of a common
lattice point. Each 16 um pad feeds every M9 strap of its rail whose centre line passes
under it. This gives 12 bumps and 15 feed points for VDD, and 12 bumps and 18 feed
points for VSS. ``signoff validate`` accepted a scratch copy of the configuration that
includes the file.

The sign-off command's ``power`` and ``ir`` checks were run with that scratch
configuration. The first attempt stopped before the workload, because the final
netlist names a scan enable buffer and its output net alike, which the command's
netlist reader refuses:

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was
   already created

The stitch stage creates each buffer of the ``scan_en`` tree and its output net under
one name (``scan_en_tree_LEVEL_INDEX``), so the stage must give the nets names of their
own. For this measurement the nets were renamed in a scratch copy of the DEF.

Both rails then stayed under the 3% limit, VDD with little margin. The worst points
are SRAM supply pins: ``u_dl1`` in the south-west corner for VDD and ``u_lag`` in the
north half for VSS.

======  ===========  ==========  ==========================================
Rail    Worst drop   Share       Worst point
======  ===========  ==========  ==========================================
VDD     19.3 mV      2.75%       ``u_dl1.u_sram.u_macro`` at (10.5, 13.0) um
VSS     14.9 mV      2.13%       ``u_lag.u_macro`` at (89.8, 95.6) um
======  ===========  ==========  ==========================================

The workload drew 49.4 mW, of which 22.4 mW is in the SRAMs, from their typical Liberty
power and the specification's figures added together. The SRAM views are typical only,
so these drops are estimates.

Not checked
-----------

The scan shift runs without timing, so shift-mode hold is left to the sign-off timing.
The simulator accepted the netlist with the clashing names that the sign-off command
refuses. The clock tree check does not measure ``pclk``.
