Run 24: trial of release 2.1's RTL at 813.80 ps
================================================

Run 24 takes the RTL of release 2.1 (commit 3c8cb6f, unchanged at commit 83ed61c)
through synthesis and detailed placement as the speed grade ``cfr_1228``, with
``dsp_clk`` at 813.80 ps, scan flops and clock gates in, 5% OCV and 30 ps of
setup uncertainty, at SS. It decided the grade's outline and the order of the RTL
changes. Clocks are ideal, so hold is not judged here.

Synthesis and outline
---------------------

The netlist has 75,502 cells and the same 9,885 registers as ``cfr`` (75,182 cells
in run 21). Synthesis estimated that its netlist missed the clock by 285 ps, with
the latest path from ``u_pred2.phase[2]`` to ``u_pred2.pair_total[2][23]``, and took
the clock as out of reach (log excerpt in tools/logs/). A clock out of reach is
relaxed as a whole, so every path of this netlist is mapped slower than the clock
asks, and the worst paths must be cured before any other figure means much. At
1017.25 ps the same RTL is estimated 63 ps short and is not relaxed.

The cells cover 10,473.1 um2 by their LEF outlines and the macros 1,512.3 um2. The
specification's rule gives (10,473.1 + 1,512.3) / 0.54 = 22,195 um2, a height of
125.91 um that rounds to 58 groups of eight rows (125.280 um), and a width of 406 x
0.432 = 175.392 um. This is the outline of ``cfr``, and the grade's settings freeze
it as a core area of 21,973 um2.

Placement
---------

=====================================  ==============  ==============
figure                                 ``cfr_1228``    ``cfr``, run 21
=====================================  ==============  ==============
setup WNS at SS, ideal clocks          -110.3 ps       +12.7 ps
setup TNS at SS                        -58,278 ps      0
failing endpoints                      1,076           0
loop slack at SS, from / to the table  +79.3 / +65.9   n/a
loop slack at FF, from / to the table  +391.1 / +428.4 n/a
cell area                              13,515.6 um2    13,129.0 um2
utilization                            61.5%           59.8%
SLVT share of 83,258 cells             32.4%           n/a
=====================================  ==============  ==============

The clusterers' loop has room at both corners: the single-cycle decision and
write-back maps faster at the new clock than a scaling of run 21's placed slack
(+140.5 ps at 1017.25 ps, so about -63 ps) predicted. ``make CELL=cfr_1228
slack-by-unit`` sorts the failing endpoints:

============  =========  ==========  ============
unit          endpoints  worst (ps)  total (ps)
============  =========  ==========  ============
``u_pred1``   230        -110.3      -14,306.7
``u_pred2``   218        -108.8      -14,183.0
``u_solver``  455        -110.1      -20,955.0
``u_pool``    173        -97.4       -8,833.3
============  =========  ==========  ============

No other unit fails. The worst path of each register group, read in
slack_paths.rpt, gives the gaps and their cure:

=====================================  =======  ========================================  ==============================
register group                         worst    path                                      cure
=====================================  =======  ========================================  ==============================
``u_pred*.pair_sum``, ``pair_total``   -110.3   phase count, Booth select decode, partial  logic moved: decode the selects
                                                products and the engine adder in one      one cycle earlier from the
                                                cycle                                     next phase
``u_pred*.rotated``                    -104.3   quadrant swap and the rotation products   logic moved or a stage, within
                                                                                          the pass margin
``u_pred*.c_mag``                      -90.3    rounding, carrier sum and square          logic moved between the
                                                                                          existing stages
``u_pred*.nco_theta``                  -73.6    24-bit phase accumulator with its load    flow or a split carry
``u_solver.g_slot.u_mac.p_*``          -110.1   operand select and complex product        logic moved: select the operands
                                                                                          one step earlier
``u_solver.diagonal_*``                -106.8   diagonal operand and its sum              logic moved
``u_solver.u_excess.remainder``        -79.7    from the pool's capture register          logic moved at the boundary
``u_solver.g_operand.entry_*``         -76.7    step count decode with a fan-out of 56    logic moved: registered selects
``u_solver.row_sum``                   -75.8    lag SRAM read data into an adder          logic moved after the read
``u_pool...u_tap.part_*``              -97.4    kernel weight times tap in one cycle      logic moved or split products
``u_pool.ranked_start``,               -76.0    ranking and free-slot selection           logic moved: rank one cycle
``sorted_free``                                                                           earlier
``u_pool.read_*``, ``krn_addr``        -45.7    slot evaluation to the kernel read        flow or logic moved
=====================================  =======  ========================================  ==============================

Every cure that the table names keeps the cycle counts that the testbench sees. A
stage added to a predictor is the fallback, since the specification's latency table
leaves it 12 cycles of margin in pass one and 7 in pass two, and it moves no port.
The SRAM paths into the solver rest on the typical-only view with a 10% derate, so
their figures are estimates.

What was not run: no clock tree, routing or sign-off on this netlist, and no hold
analysis. The synthesis relaxed its clock, so the failing count and total overstate
what the same RTL gives once the worst paths are cured.
