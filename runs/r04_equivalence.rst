Run 4: equivalence of the placed netlist
========================================

The equivalence check proves the netlist of detailed placement against the RTL. This run
took the RTL at commit dd7d859 and the placed netlist of run 3, with the scan chains
stitched. The checker's job and its settings are described in the tools guide (Tools of
the flow, section Equivalence), and the checker's own lines for both runs are kept as log
excerpts in ``tools/logs/``.

Cause
-----

The first job, on the global placement netlist of run 2, named both clocks and held
``scan_en`` at 0, but named no reset. With every register free to start in any state,
the checker could not relate the registers of the two designs. Its first suspects were
the ``apb_prdata`` flops of the APB bridge, whose data depends on the request, the answer
and the synchronized acknowledge and alive flags. It ended with no answer after 1,016 s,
with 3,840 registers of the RTL still unrelated. Most data registers of the design have
no reset, so the two designs agree only from a reset on.

Fix
---

The job now compares both designs from a reset, with ``dsp_rst_n`` and ``presetn`` held
low for 8 clock edges. Each reset passes two synchronizer stages and two distribution
stages before it acts, and some units clear pipelines in the edges after that. The
checker's list of the reset state shows 33 registers set after 5 edges, 1,898 after 8
and 2,438 from 12 on.

The registers are matched by the checker rather than paired one to one by name, because
synthesis removes unread register bits that the RTL keeps. A paired job ended with
unmatched registers on both the synthesized and the placed netlist. The crossing
registers of the bridge (``cfr_sync``) and its held address, data and answer needed no
setting of their own once the reset was named. The five SRAM macros are compared at
their pins. The job runs on 4 threads within a 600 s budget.

Results
-------

==========================  ============================  ============================
Figure                      Before                        After
==========================  ============================  ============================
Netlist                     global placement, run 2       detailed placement, run 3
Reset in the job            none                          both, 8 edges
Verdict                     no answer                     equivalent
Wall time                   1,016 s (budget 1,200 s)      401 s (budget 600 s)
CPU time                    9,508 s                       954 s
Peak memory                 2.6 GB                        3.9 GB
Registers (RTL, netlist)    9,870 and 9,852               9,870 and 9,852
==========================  ============================  ============================

``make equivalence`` took 6 min 44 s in all, including the reference and the netlist copy.

Failing case
------------

``make equivalence-bad`` turns the inverter that drives ``apb_pready`` into a buffer in a
copy of the same netlist (``tests/cases/equivalence_bad/pready_inverter.sed``) and passes
only when the checker answers not equivalent. It did so after 383 s, with the two designs
differing at ``apb_pready`` in frame 17 of its trace.

An earlier version of the target counted any exit code of 1 as the expected failure,
and passed once when the script itself stopped on an error before the checker ran. The
target now also requires the checker's own verdict in its report.

Not checked
-----------

The proof holds in functional mode, from a reset of both domains together. It does not
cover glitches on clocks and resets or the clock-domain crossings, because the rule
against them is off for the two asynchronous clocks. Nor does it cover scan shift and
``scan_out``, a reset of one domain alone, the SRAM contents, the 2,950 tap cells or
any netlist after detailed placement. The tools guide lists the check that covers each
of these.
