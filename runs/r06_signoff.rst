Run 6: whole sign-off
=====================

The whole sign-off ran twice on the frozen RTL (commit dd7d859): first on the routed
layout of run 5, then on run 6, which carries the fixes that the first run called for.
Both ran ``signoff run signoff/cfr.toml -j 6 --record`` on a saved copy of
``build/finish/`` and ``build/synth/``, in both modes at SS, TT and FF.

First run, on run 5
-------------------

Twenty-five checks passed. Three failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 120 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input":
           apb_paddr[0], apb_paddr[1]
   FAIL  electrical   12 of 13 items passed, 1559 s
           fail port_buffers: 47 ports meet logic with no buffer or pad between: apb_paddr[10],
           apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 42 more
   FAIL  gatesim      0 of 18 items passed, 1829 s
           fail synth/test=workload: fails from ones: BENCH FAIL workload: 5 error(s), first at
           cycle 0, after: ERROR cycle 0: sample 0 (beat at cycle 200): expected ffedffc3009dffe8,
           got ffffffffffffffff

Each failure pointed to a different cause:

* ``apb_paddr[1:0]`` are unread by design, because the registers are 32-bit words and the
  interface ignores the byte offset. They are now listed under ``[[allow]]`` with that
  reason.
* The flow buffered no port. The ports that repair had not buffered by chance met logic
  directly. Detailed placement now runs ``buffer_ports`` on every input and output once
  the chains are stitched, which added 127 input and 115 output buffers.
* The testbench judged ``m_axis_tvalid`` from the first cycle. Gate-level runs start from
  random and all-ones states, and the synchronized reset reaches the logic only four
  cycles after ``dsp_rst_n`` falls, so the output register still held its power-up value.
  The testbench now judges no output before the first reset has been low for eight
  cycles. The RTL was not changed.

Second run, on run 6
--------------------

Every check passed, and the verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 113 s
   PASS  electrical   13 of 13 items passed, 946 s
   PASS  slack        36 of 36 items passed, 953 s
   PASS  gatesim      18 of 18 items passed, 2306 s
   PASS  drc          3 of 3 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not applicable are those that this block has nothing for: no frozen start,
no antenna rules in the kit, no committed views to rebuild, no hardened block inside, no
planted fault. Between the two layouts, sign-off's setup slack at SS fell by 8 ps and its hold slack
at FF rose by 6 ps.

Figures
-------

============================  ==============  ==============
figure                        run 5           run 6
============================  ==============  ==============
setup slack, func SS          +36.7 ps        +28.6 ps
hold slack, func FF           +3.8 ps         +10.0 ps
dsp_clk latency (mean, SS)    201.6 ps        198.7 ps
dsp_clk skew                  21.5 ps         20.3 ps
power (workload)              49.4 mW         49.2 mW
IR drop, worst rail           2.75%           2.75%
DRC violations                0               0
router violations             0               0
utilization                   62.1%           62.0%
============================  ==============  ==============

Power and IR drop rest on the SRAMs' Liberty figures and the specification's macro power,
because the SRAM views are typical only, so both are estimates. So are the slacks of paths
through the SRAMs. The DRC deck ran on 47 of the die's 234 windows in each run, and 36,643
markers fell in rules that stock blocks also break, which the check does not judge. The
SRAMs are empty cells in the GDS, because the kit ships no layout for them.
