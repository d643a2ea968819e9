Run 2: POOL_SIZE 4 and the frozen outline
=========================================

With ``POOL_SIZE`` set to 4 (RTL at commit 3e2b3a1), this was the first synthesis of the
settled design, so its area now sizes the core. The outline is frozen in the floorplan
settings (``CFR_CORE_AREA``).

Cells by unit
-------------

==========  ======  ======
Unit        Cells   Share
==========  ======  ======
u_solver    20,637  27.2%
u_pred1     16,460  21.7%
u_pred2     16,460  21.7%
u_pool      14,733  19.4%
u_regs       1,848   2.4%
u_clus1      1,333   1.8%
u_clus2      1,316   1.7%
top          1,106   1.5%
u_dl1          600   0.8%
u_dl2          547   0.7%
u_apb          443   0.6%
u_input        440   0.6%
others          46   0.1%
total       75,969
==========  ======  ======

The netlist has 9,791 registers and is 23.7% LVT, 52.0% RVT and 24.4% SLVT. The pool
fell by 5,422 cells from run 1. The count stays 46% over the planned 52,000, because
the predictors and the solver are larger than planned.

Outline
-------

The cells cover 10,424 um2 by their LEF outlines and the macros 1,512 um2, so 54%
utilization gives a core of 175.392 by 125.280 um (21,973 um2).

Placement
---------

===================  ==============  ================
Figure               Global place    Detailed place
===================  ==============  ================
Setup WNS at SS      -57.1 ps        +12.4 ps
Setup TNS at SS      -2,649.8 ps     0
Hold WNS             -222.5 ps       -222.7 ps
Cell area            13,048 um2      13,044 um2
Utilization          59.4%           59.4%
Overflow             0.100           n/a
===================  ==============  ================

Worst setup endpoint of each unit after detailed placement, at SS under ideal clocks:

==========  ========  ==================================================================
Unit        Slack     Path
==========  ========  ==================================================================
u_pred2     12.4 ps   ``phase[2]`` to ``pair_sum[1][21]`` (interpolator pair sum)
u_pred1     15.3 ps   ``phase[0]`` to ``pair_sum[2][16]``
u_solver    18.7 ps   ``g_operand[2].entry_difference[9]`` to ``g_slot[2].u_mac.p_im[29]``
u_pool      19.6 ps   ``kernel_word[4]`` to ``gen_carrier[0].u_tap.part_im_low[23]``
u_clus1     29.3 ps   ``u_pred1.c_index[3]`` to ``sample_qualify`` (qualification, ahead
                      of the loop)
u_dl1       98.8 ps   into ``sat_add[1]``
u_dl2       126.7 ps  into ``out_data[15]``
u_regs      136.5 ps  into ``count_peaks1[7]``
u_clus2     155.3 ps  into ``boundary_position[1]``
u_input     182.3 ps  into ``holdoff_count[6]``
==========  ========  ==================================================================

The clusterer loop (``make loop-slack``) reads +203.8 ps into the table and +199.7 ps out
of it at SS, and +605.9 ps and +577.7 ps at FF, with no exception on it.
``make test-loop-slack`` fails, as it must, once ``tests/cases/loop_exception.sdc``
puts a multicycle path on the table.

Early sign-off
--------------

``signoff run --early`` on the global placement DEF, with ``func`` and ``shift`` listed
as ``[[mode]]`` entries, first failed its exceptions check:

.. code-block:: text

   fail reasons: 1 of 14 exceptions have no reason ...: set_case_analysis at constraints/shift.sdc:11
   fail paths: 2 of 14 exceptions match no path in any mode: set_false_path at constraints/func.sdc:53,
   set_false_path at constraints/func.sdc:54

The two false paths cut ``scan_in`` and ``scan_out`` in ``func``, but the chains are not
stitched yet, so no path starts or ends there. They were dropped until stitching, and
shift's case analysis got its reason. The second early run gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed (39,976 timed endpoints, 12 exceptions).

Before and after
----------------

=====================  =========  =========
Figure                 Run 1      Run 2
=====================  =========  =========
Cells                  80,691     75,969
Registers              10,946     9,791
Core (um)              181 x 130  175 x 125
Placed WNS at SS       +13.5 ps   +12.4 ps
Loop slack at SS       +156.2 ps  +199.7 ps
=====================  =========  =========

Equivalence
-----------

``make equivalence`` on the global placement netlist, with ``scan_en`` held at 0 and no reset
named, ended without an answer after its 1,200 s budget, which counts as a failure:

.. code-block:: text

   diagnosis: suspect: u_apb.apb_prdata[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) net at its data
   diagnosis: no trace: runs made paired registers differ, but no port showed it; 3840 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

The next attempt names both resets in the job. Equivalence is open until then.

Not checked
-----------

No clock tree, routing or extraction was run, so hold and the margins above change once
the tree is built. The predictors' pair sums, the solver's products and the pool's tap
multipliers keep 12 to 20 ps, which the tree's skew can take.
