Greenstone-CFR specification
============================

Greenstone-CFR reduces the crest factor of two 100 MHz NR carriers before they
are upconverted. One instance sits in each transmit branch of the radio-unit
SoC, eight in all, between the channel filters to the west and the digital
upconverter to the east. It predicts the peaks of the two carriers' sum at
eight times the carrier rate, groups them into clusters, solves for cancelling
weights and subtracts weighted pulses from each carrier. It does this twice,
and the second pass works on the output of the first. The block is hardened
flat on ASAP7 as the level ``cfr`` with the top module ``cfr``. Synthesis maps
it to 75,177 cells with four pulse generators in release 2.1 (run 21), and it
holds five SRAM macros. The same RTL also gives the cell ``cfr_pool8``, with eight pulse
generators, which section Derivative ``cfr_pool8`` describes.

Everything that can be seen at the ports and registers is given in
*Greenstone-CFR interface*. This document gives the function, the formats, the
schedule and the physical design. Run numbers refer to the run table and
records in ``runs/``, and every figure named after a run was measured there.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - instances
     - function
   * - input stage
     - ``u_input``
     - beat capture, sample phase, slot counter, cadence and realignment,
       slot strobe
   * - predictor
     - ``u_pred1``, ``u_pred2``
     - 12-bit rounding, polyphase interpolation by eight, NCO rotation of each
       carrier, sum and magnitude squared, one composite sample per cycle
   * - clusterer
     - ``u_clus1``, ``u_clus2``
     - four-entry peak table per 64-sample window with a single-cycle
       insertion loop
   * - solver
     - ``u_solver``, shared
     - Gram matrix, normalization, Neumann series, per-carrier weights
   * - pulse pool
     - ``u_pool``, shared
     - booking, ``POOL_SIZE`` generators, weighted kernel sums for both passes
   * - delay line
     - ``u_dl1``, ``u_dl2``
     - fixed carrier delay in a 128x64 SRAM, subtraction of the correction
   * - registers and bridge
     - ``u_regs``, ``u_apb``
     - settings, tables, counters, APB crossing

Pass one predicts from the input stream and corrects the output of ``u_dl1``.
Pass two predicts from that corrected stream and corrects the output of
``u_dl2``, which drives ``m_axis``. The solver and the pool serve both passes.
The kernels are held in ``u_krn0`` and ``u_krn1`` and the lag table in
``u_lag``, all at the top level.

Arithmetic
~~~~~~~~~~

``rne(v, k)`` is v / 2^k rounded to the nearest integer, ties to even.
``satN(v)`` clamps v to [-2^(N-1), 2^(N-1) - 1] and ``satuN(v)`` to
[0, 2^N - 1]. Every narrowing in the block is ``satN(rne(v, k))``, where k = 0
means saturation alone. Sums and products that are not narrowed are exact.

Time base
---------

The input stage owns the sample phase ``ph`` (0 to 7) and a 16-bit slot counter
that wraps. The cycle in which an accepted beat is sampled has ``ph`` = 0, and
the slot counter advances at every ``ph`` = 0. Slot u spans the eight cycles
from one ``ph`` = 0 to the next.

The sample index m counts the samples produced since the last reset or
realignment, starting at 0. Input sample m belongs to slot m and is registered
into pass one at ``ph`` = 1. Pass two numbers its samples the same way.
Composite sample n = 8m + p, with p from 0 to 7, is the interpolated sample
between carrier samples, and its composite time is tau = n - 48. Indices n
are 16 bits wide and wrap.

Every sample carries a valid bit. A beat or a zero fill sets it, and reset
and realignment clear the history. Samples with m < 0 do not exist. They enter
the predictors as zero, and the pool discards taps that fall on them.

Predictor
---------

Each pass has its own predictor, which treats carrier c = 0 and 1 alike. I and
Q are processed separately until the rotation.

Input rounding and interpolation:

::

   x12(m)  = sat12(rne(x16(m), 4))
   acc(n)  = sum over k = 0..11 of H[8k + p] * x12(m - k)     n = 8m + p
   y(n)    = sat12(rne(acc(n), 11))

H holds 96 signed 13-bit coefficients with 2^11 = 1.0. Phase p is the 12-tap
least-squares filter that reproduces a delay of 6 - p/8 carrier samples over
0.4 of the carrier rate (98.3 MHz): the squared error is integrated over that
band with unit weight, and each coefficient is rounded to the nearest integer.
Phase 0 is a pure delay with H[48] = 2048 and the prototype is symmetric about
tap 48. y(n) therefore stands for the carrier at composite time tau = n - 48, a
group delay of 48 composite samples.
The model's table generator (``model/gen_tables.py``) designs H and writes the
constants into ``rtl/cfr_tables_pkg.sv``. It reports a worst peak magnitude
error of 0.042 dB over the largest 1% of samples of band-limited noise.

NCO, one 24-bit phase per carrier:

::

   theta_c(tau) = 0                                        tau < 0
   theta_c(tau) = OFFSET_c                                 tau = 0, or tau = 8 m_s
   theta_c(tau) = (theta_c(tau - 1) + FREQ_c) mod 2^24     otherwise
   th10         = theta_c(tau) >> 14

Here m_s is a marked sample, at which ``FREQ_c`` and ``OFFSET_c`` are loaded
together from the committed set. The phase thus belongs to the sample and not
to the cycle, and both passes see the same phase for the same sample. The sine
table holds ``SIN[i]`` = 2047 sin(2 pi i / 1024), rounded to the nearest
integer with ties to even, for i = 0 to 256. The other three quadrants follow
by symmetry: ``SIN[512 - i] = SIN[i]``, ``SIN[512 + i] = -SIN[i]`` and
``SIN[1024 - i] = -SIN[i]``. The cosine is ``COS[i] = SIN[(i + 256) mod
1024]``.

Rotation and composite:

::

   C = COS[th10], S = SIN[th10]
   zr  = yr * C - yi * S
   zi  = yr * S + yi * C
   z12 = sat12(rne(z, 11))
   s   = z12(carrier 0) + z12(carrier 1)          13 bits, exact
   mag = satu16(rne(sr^2 + si^2, 10))

For each composite sample the predictor delivers a valid bit, n, ``mag``, s,
``th10`` of both carriers and the mark, which is 1 at tau = 8 m_s. One LSB of
``mag`` is 2^18 sc16 LSB squared, so a threshold amplitude of A sc16 LSB is
written as ``THRESH`` = A^2 / 2^18.

Clusterer
---------

Each pass has a clusterer with windows of 64 composite samples. Pass one's
windows start where n mod 64 = 0 and pass two's where n mod 64 = 32, so the
position in the window is q = (n - W) mod 64 with W = 0 or 32. Pass two's first
window after a reset or realignment is partial (n = 0 to 31). The settings
``EN``, ``THR`` and ``LAMBDA`` switch at the marked composite itself (see
Settings and the mark), and ``EN`` is 0 after reset.

A composite sample qualifies when ``EN`` is 1, the sample is valid and
``mag`` > ``THR``, with ``EN`` and ``THR`` as they stand for that sample. Every
composite from the first sample after a reset or realignment on is valid, those
at tau < 0 included. A
window that holds a mark can therefore qualify its earlier samples with the
old threshold and its later ones with the new. Marks are at least 1024
composites apart, so a window holds at most one.

Let b be the position of the entry of the previous window that lies at q >=
57, if there is one. A qualifying sample at q < b - 56 is
dropped, because it lies within eight samples of that entry. This flag
depends only on the position counter and b, and it is prepared a cycle ahead.

The table holds four entries, each with a valid bit, ``mag``, s, n, both
``th10`` and a bit that tells whether the sample came before the window's
mark or at and after it. A qualifying sample that is not blocked, with
magnitude v at position q, is handled as follows:

1. If a valid entry i lies within eight samples (q - q_i < 8), the sample
   replaces it when v > mag_i and is dropped otherwise. At most one entry can
   be that close.
2. Otherwise, if an entry is free, the free entry with the lowest index takes
   the sample.
3. Otherwise the entry j with the smallest ``mag`` (lowest index on a tie) is
   replaced when v > mag_j, and the sample is dropped if not.

The decision and the write-back take one cycle, because the next sample can
hit the same entry. This loop sets the clock. It is never pipelined and never
carries a timing exception.

After the sample at q = 63, a window with at least one valid entry delivers
its cluster: the entries, their count and the pass, the ``THR`` under which
each entry qualified, and ``LAMBDA`` as it stands for the sample at q = 63.
The table is emptied and b is recorded for the next window. A window without
an entry delivers nothing.

Booking and the pulse pool
--------------------------

The pool keeps time by the slot counter. Pass one's corrected output of sample
m is made in slot m + O1 and pass two's in slot m + O2, with O1 = 39 and O2 =
78. Section Latency derives both.

A peak at composite n of pass P lies on carrier sample M = floor(n/8) - 6 with
kernel phase p = n mod 8. Its pulse covers samples M - 16 to M + 15, with tap
t = sample - M + 16, and occupies slots S to S + 31, where S = M - 16 + O_P.

Each delivered cluster is booked at once, clusters in the order of delivery:

1. The entries are sorted by ``mag``, largest first, and the earlier sample
   first on a tie.
2. Each entry takes the lowest generator g whose last pulse ends before S, or
   that has not been booked since reset or realignment. Its end becomes
   E_g = S + 31.
3. An entry that finds no generator is dropped and counted in
   ``CNT_DROPPED``. Booked peaks are counted in ``CNT_PEAKS1`` or
   ``CNT_PEAKS2``.
4. The booked peaks go to the solver in booking order (i = 0 to K - 1), each
   with its generator.

Pass one's window w closes at composite time 64w + 63, and pass two's window w
at 64w + 95 + 8 O1 = 64w + 407. The closes of the two passes never coincide,
and with the later entry of pass two (below) their deliveries are 29 and 35
cycles apart in turn.

For each generator whose pulse covers slot u, with t = u - S:

::

   k_c          = KERNEL_c[32 p + t]                   sc16, 2^14 = 1.0
   contribution = sat18(rne(w_c * k_c, 14))            complex product, exact
   corr_P,c(u)  = sum of the contributions of pass P   21 bits, exact
   out          = sat16(x - corr_P,c(u))               I and Q

Here x is the delay line's sample m = u - O_P, and taps on samples m < 0 are
discarded. ``CNT_SAT`` counts each pass, carrier and valid sample in which I or
Q saturated, once.

Generator g reads both kernel RAMs at ``ph`` = g of slot u - 1 for its tap of
slot u, so the RAMs are read at most once a cycle and ``POOL_SIZE`` can never
exceed eight. The correction for slot u is registered and stays stable from
``ph`` = 4 of slot u to ``ph`` = 3 of slot u + 1. A generator keeps one current
and one pending pulse, each with S, p, pass and weights. Booking completes
before slot S - 2.

Solver
------

The solver follows the regularized Gram matrix and the truncated Neumann-series
inverse of *Design and Execution of an MMSE MIMO Detector for High-Speed
Wireless Communication Using a Low-Complexity Neumann-Series*, sections III and
IV. Here the matrix relates the peaks of one cluster through the pulse's lag
response, and the vector is each peak's excess over the threshold. Rows i >= K
of a cluster with K < 4 peaks are padding.

Excess, in sc16 LSB:

::

   r8_i = min(255, floor(256 THR_i / mag_i))
   e8_i = ELUT[r8_i],   ELUT[r] = floor(256 (1 - sqrt((2r + 1) / 512)) + 0.5)
   a_i  = sat18(rne(s_i * e8_i, 4))            a_i = 0 for padding

THR_i is the threshold under which peak i qualified, so mag_i > THR_i and the
excess always points away from zero. A cluster whose window holds a mark can
thus mix two thresholds, and every peak is cut to the one that it was found
with.

Gram matrix. Lag word l holds R(l), with Re in bits 13:0 and Im in bits 27:14
(signed, 2^12 = 1.0), and R(-l) = conj(R(l)). For i != j < K, G_ij = R(n_i -
n_j), where the lag is a 16-bit wrapping difference with magnitude at most 63.
G_ii = Re R(0) + ``LAMBDA`` with no imaginary part. Padding rows and columns
have G_ii = 4096 and zero elsewhere. Every cluster costs seven lag reads, R(0)
and the six pairs, whatever K is.

Normalization:

::

   g_i = sum over j of (|Re G_ij| + |Im G_ij|),   g = max over i of g_i
   s   = clamp(floor(log2 g) - 12, 0, 7)          s = 0 when g < 4096
   Re B_ij = sat18(rne((d_ij 2^(12+s) - Re G_ij) * 8, s))     d_ij = 1 if i = j
   Im B_ij = sat18(rne(-Im G_ij * 8, s))                      2^15 = 1.0

B is I - 2^-s G. Because g < 2^(13+s), every eigenvalue of 2^-s G lies below 2,
so B has spectral radius below one whenever G is positive definite. With 14-bit
lags and ``LAMBDA``, g < 2^17, so s never exceeds 4 and the clamp is never
reached.

Neumann series, three terms beyond the identity:

::

   v_0   = a
   acc_i = a_i * 2^15 + sum over j of B_ij * v_(k-1),j        k = 1, 2, 3, 40 bits
   v_k,i = sat18(rne(acc_i, 15))
   w_i   = sat18(rne(v_3,i, s))

Per-carrier weight, with C = ``COS[th10_c,i]`` and S = ``SIN[th10_c,i]``:

::

   u   = sat18(rne(w_i * SHARE_c, 15))
   zr  = ur * C + ui * S
   zi  = ui * C - ur * S
   w_c,i = sat18(rne(z, 11))

The rotation turns the weight back by the carrier's NCO phase at the peak.
Deliveries of the two passes alternate 29 and 35 cycles apart (section
Booking and the pulse pool), and the solver can start a cluster 20 cycles after
the previous one, so no cluster ever waits for it. Every weight of a cluster
must be in its generator within 40 cycles of the cluster's delivery (6 for
booking, 34 for the solver). A later weight is a design error, and the
testbench fails any run whose ``SOLVER_WORST`` reads above 40. The requirement
allows 96 cycles, but the latency budget below binds first.

The lag table is loaded by software. R(l) is the composite response, l
composite samples from a peak, to a unit weight at that peak. It depends on the
kernels, the shares and the NCO frequency words, which is why all of them
change only with CFR off.

Delay lines
-----------

Each delay line is a 128x64 SRAM with one write and one read per slot at the
address m mod 128. ``u_dl1`` writes input sample m in slot m and reads sample
m - 39 in the same slot. ``u_dl2`` writes pass one's output sample m' in slot
m' + 39 and reads sample m' - 39. Pass two's output of sample m thus appears in
slot m + 78. The words hold only the carriers. The valid bit and the mark at
each output are regenerated from sample counts, because the delay is fixed.
Pass one's output of slot u leaves ``u_dl1`` by ``ph`` = 6 of slot u and is
pass two's input sample in that slot.

Settings and the mark
---------------------

An accepted strobe copies the staged settings to the committed set and marks
sample m_s (*Greenstone-CFR interface*, section Slot strobe). The mark travels
with the sample, and each unit switches when the mark reaches it:

- The predictor of each pass loads ``FREQ`` and ``OFFSET`` at tau = 8 m_s.
- The clusterer of each pass loads ``EN``, ``THR`` and ``LAMBDA`` at the
  marked composite, n = 8 m_s + 48, which is also the first composite rotated
  with the new NCO settings. A sample is therefore qualified with the
  settings of its own slot in both passes.
- The regularization belongs to a cluster as a whole, so a cluster takes the
  ``LAMBDA`` that stands at its window's last sample. A ``LAMBDA`` written
  with the strobe that turns CFR on therefore applies to the first cluster.
- The solver takes each peak's ``THR`` and the cluster's ``LAMBDA`` with the
  cluster, and it reads the shares directly from the committed set, since they
  change only with CFR off.

After a reset or a realignment every unit starts from the committed set,
without a copy. Each predictor loads ``FREQ`` and ``OFFSET`` at tau = 0, so
each NCO starts at its offset on sample 0, and each clusterer loads ``EN``,
``THR`` and ``LAMBDA`` at the flush or reset. A strobe that marks sample
0 of a new alignment then acts as any other mark, on top of the set committed
before it.

The committed set is copied at the strobe and changes only at the next
accepted strobe, so a staged write made after a strobe never reaches the slot
that the strobe marked, in either pass. The last unit to switch is pass two's
clusterer, at the marked composite, which leaves its predictor by slot m_s +
48. The strobe hold-off of 128 samples is longer, so every unit loads the set
that its own strobe committed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - instances
     - macro
     - size (um)
     - use and accesses
   * - ``u_dl1``, ``u_dl2``
     - fakeram7_128x64
     - 16.72 x 21.6
     - carrier delay, one write and one read per slot
   * - ``u_krn0``, ``u_krn1``
     - fakeram7_256x32
     - 8.36 x 42.0
     - kernel of carrier 0 and 1, word 32 p + t, up to one read per cycle
   * - ``u_lag``
     - fakeram7_64x28
     - 14.63 x 6.0
     - lag table, seven reads per cluster

All five are single-port, have a one-cycle read and sit behind wrappers. Their
contents survive every reset. Their Liberty views are typical only, so timing
through them carries a 10% derate, and every figure that depends on them is an
estimate.

Each wrapper clocks its macro through a clock gate that is open in a cycle with
``ce`` high, during the unit's reset (and flush, for the delay lines) and in
scan shift. A macro reads or writes only on an edge with ``ce`` high and holds
its read data otherwise, so the gate removes only edges on which nothing
happens, and a reader that takes the data a cycle or more after the read sees
the same word as with a free-running clock. The macro's Liberty view charges
1.345 pJ on each clock edge whatever ``ce`` is, so with a free-running clock
every macro drew about 2.78 mW. The delay lines now see two edges in eight
cycles, the kernels one edge in each cycle whose generator has a pulse in hand,
and the lag table seven edges per cluster. The gate is the kit's ``ICGx8DC``,
because the macro's clock pin is 25 fF and the gate drives it with no buffer
after it (about 45 ps delay and 55 ps transition at SS).

Clocks and resets
-----------------

The datapath is clocked by ``dsp_clk`` alone. Work at the carrier rate is
done with enables and with clock gates (the ``cfr_clock_gate`` wrapper around
the kit's ICG cell) rather than with a divided clock. The only registers on
``pclk`` are those of the bridge's APB side, and none of them is gated.

A group of registers that loads only under a condition and holds otherwise
sits behind a clock gate whose enable is that condition or the unit's reset,
and whose test enable is ``scan_en``. The registers keep their own load
condition, so the extra edges during reset change nothing. These groups are
gated:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - registers
     - load condition
     - flip-flops
   * - ``u_pool`` capture of a delivered cluster
     - a cluster delivered by either clusterer
     - 367
   * - ``u_pool`` booking stages (ranked, sorted, chosen, booked)
     - the valid of the stage before
     - 227
   * - ``u_pool`` kernel word and weights
     - ``kernel_valid``
     - 136
   * - ``u_pool`` tap products and rounded contributions, per carrier
     - ``stage_valid[0]``, ``stage_valid[1]``
     - 292
   * - each generator descriptor's start, phase and pass, and its weights
     - a booking into it, a weight write into it
     - 736
   * - each clusterer's delivered threshold and ``LAMBDA``
     - window close
     - 92

The 28 gates cover 1,850 flip-flops. The clusterer's table is not gated,
because it sits in the single-cycle insertion loop, and a gate there would end
the loop at the gate's enable pin, outside the loop report. The predictors'
registers change every cycle and stay free-running.
The bridge crosses each transfer with a four-phase request and acknowledge,
two synchronizer flops in each direction, while the address, write data,
direction and read data are held stable.

Each reset input passes through ``cfr_reset_sync`` in its own domain, two
synchronizer flops and two distribution stages, and then acts as a synchronous
reset. Datapath units also take a one-cycle ``flush`` at realignment, which
clears the same state as the reset. The interface gives what each reset alone
does at the ports.

Latency
-------

Each pass delays its carriers by its own share of the offset, 8 x 39 cycles.
That delay must let the first tap of a pulse reach its sample before the
sample leaves the pass, even for a peak at the first position of a window with
every unit at its bound. The pulse starts 16 samples before its peak, the
predictor shows the peak 48 composite samples late, and the window closes 63
composites after it. The weights must then be in place before generator 0
multiplies its first tap, at ``ph`` = 1 of slot S - 1. The table adds these
steps up.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - pass one
     - pass two
   * - pulse lead, 16 carrier samples
     - 128
     - 128
   * - predictor group delay, 48 composite samples
     - 48
     - 48
   * - window, from a peak at q = 0 to q = 63
     - 63
     - 63
   * - phase at which the sample enters the predictor
     - 1
     - 6
   * - predictor pipeline, at most
     - 10
     - 10
   * - clusterer, last sample to delivery, at most
     - 2
     - 2
   * - booking and solver, delivery to last weight written, at most
     - 40
     - 40
   * - weight register to the first product
     - 1
     - 1
   * - first product of generator 0, at ``ph`` = 1 of slot S - 1
     - 7
     - 7
   * - total
     - 300
     - 305
   * - offset of the pass, 39 slots
     - 312
     - 312
   * - margin
     - 12
     - 7

Pass two enters at ``ph`` = 6, five cycles later in its slot than pass one,
which is why its margin is smaller. With 40 slots for pass one the margin of
pass two would be 8 x 38 - 305 = -1, so the first pass takes 39 and the second
39 (O1 = 39, O2 = 78).

The carrier latency follows. Pass two's output of sample m is made in slot
m + 78 and leaves the subtraction by ``ph`` = 6, and one output register
follows, so

::

   L = 8 x 78 + 7 = 631 cycles  (642 ns)

against the limit of 640 cycles (80 samples). L is the same for every beat,
because both delay lines read at a fixed slot and nothing in the carrier path
waits for the peaks. The testbench measures it in every run (section
Verification).

Throughput and draining
-----------------------

A pulse holds its generator for 32 slots, or 256 cycles, and a generator can
take a new pulse in the slot after its last one ends. The pool therefore
applies one peak per 256 / ``POOL_SIZE`` cycles when it is kept full. With
``POOL_SIZE`` at 4 (section Size) this is one peak per 64 cycles, which the
workload run of the testbench measures. The clusterers can offer up to eight
peaks per 64 cycles, and the excess is dropped at booking and counted.

After a disabling strobe that marks m_s, the last composite that can qualify
in either pass is n = 8 m_s + 47, and its window closes by n = 8 m_s + 110.
Its peaks lie on samples M <= m_s - 1, so pass two's last pulse ends in slot
M + 93 <= m_s + 92. ``STATUS.IDLE`` is 1 by slot m_s + 93, within 94 samples of
the marked sample.

Size
----

The first synthesis (run 1) took the complete RTL with eight generators, and
run 2 repeated it with four. The predictors, the solver and the pool hold
about nine tenths of the cells.

==============  ===================  ===================
Unit            Run 1, eight         Run 2, four
                generators           generators
==============  ===================  ===================
``u_solver``    18,655               20,637
``u_pred1``     16,954               16,460
``u_pred2``     16,954               16,460
``u_pool``      20,155               14,733
``u_regs``      1,888                1,848
``u_clus1``     1,299                1,333
``u_clus2``     1,301                1,316
top level       1,406                1,106
``u_dl1``       610                  600
``u_dl2``       543                  547
``u_apb``       439                  443
``u_input``     441                  440
others          46                   46
total           80,691               75,969
registers       10,946               9,791
==============  ===================  ===================

The plan expected about 52,000 cells and 10,000 flip-flops. Four generators
instead of eight took 5,422 cells out of the pool, about 1,360 a generator
rather than the 250 that the plan assumed. Four is the setting nearest 52,000,
so ``POOL_SIZE`` defaults to 4 in ``rtl/cfr.sv``. The count still stands 46%
over the plan, because the predictors and the solver are larger than planned.
The outline, the clock tree and the power below are therefore derived from the
netlist of run 2 or measured on the routed layout.

Run 3 took the RTL in which the solver's clock gates take ``scan_en`` (commit
dd7d859), which runs 3 to 6 keep. Its synthesis gave 75,747 cells and the same
9,791 registers (9,705 on ``dsp_clk`` and 86 on ``pclk``), with 61 clock gates.
Run 7 took the RTL of commit 8f19eae, in which each clusterer switches its
settings at the marked composite (finding R15 in *Greenstone-CFR design
review*). Its synthesis gave 74,789 cells and 9,885 registers. Release 2.0's
RTL (run 14) gives 75,090 cells, the same 9,885 registers and 94 clock gates,
33 of them new.

Floorplan
---------

The core is a rectangle with an aspect of 1.4, long east to west, at 54%
utilization with the macros counted. It is sized from the netlist of run 2,
and the floorplan settings freeze the result as a core area, so a later
netlist does not move the outline.

::

   A_cell  = 10,424 um2      75,969 cells by their LEF outlines
   A_macro = 2 (16.72 x 21.6) + 2 (8.36 x 42.0) + 14.63 x 6.0 = 1,512 um2
   A_core  = (A_cell + A_macro) / 0.54 = 22,104 um2
   H       = sqrt(A_core / 1.4) = 125.65 um,  rounded to 58 x 2.16 = 125.280 um
   W       = 1.4 H = 175.39 um,               rounded to 406 x 0.432 = 175.392 um

The height is rounded to a multiple of eight rows and the width to the 0.432 um
grid on which the macros are also placed. The core is thus 175.392 x 125.280 um
(21,973 um2, 3,248 sites by 464 rows), 54.3% full at synthesis. With a margin
of 2.16 um on each side the die is 179.712 x 129.600 um. After placement, the
clock tree, hold repair and the spare cells, the routed layout of release 2.0
(run 14) stands at 61.5%, and release 1.0's stood at 62.3%, below the 70% that
the floorplan check allows for that growth.

Each pass has a region of its own for global placement, because the carriers
cross the block west to east twice. Pass one's input stage, predictor and
delay line are placed in a region on the west side, around ``u_dl1``, and pass
two's predictor and delay line in one on the east side, around ``u_dl2``. The
pool, the solver, the register file and the bridge share the middle with the
kernels and the lag table. Each region is as wide as its units' share of the
cell and macro area, 40.6 um in the west and 39.7 um in the east, so every part
of the core starts about equally full.

A clusterer takes about 80 wires of composite from its predictor and delivers
about 370 wires of cluster to the pool, so it belongs at the pool's edge rather
than in its pass region. Each clusterer gets a box 10.8 um wide against its
pass region, at half the core's height, sized for its cells at the placement
density. The pool's capture registers, which take the cluster of either
clusterer, get a square at the middle of the core, sized the same way
(13.0 um). In release 2.0 the clusterers sat in the pass regions, and timing
repair put 566 cells on 270 of their output nets (run 14). Run 19 has 113
such cells on 47 nets.

The floorplan script finds the members of every region by their instance
names and stops when a region gets none. Global placement removes the regions
once it has placed, so that repair and legalization can later put a cell
wherever it fits. Release 1.x had no regions, and its placer put pass two's
rotator between the kernel RAMs, both clusterers in the north-west and pass
one's delay-line logic in the south-east. ``doc/images/cfr_units.png``
(``make unit-picture``) shows the placement by unit.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 8f19eae. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, written in its commit. The
first freeze, at commit dd7d859, held for runs 3 to 6. It was lifted once, for
finding R15 of the second review, which the bench showed failing on that RTL.
The synthesis of the frozen RTL (run 7) gives A_cell = 10,342 um2 by the LEF
outlines, so the same derivation gives (10,342 + 1,512) / 0.54 = 21,952 um2 and
H = 125.22 um. That rounds to the same 58 rows (125.280 um), and W = 1.4 H gives
the same 175.392 um, so the frozen outline stands. The first freeze gave
A_cell = 10,404 um2 and the same outline.

Release 2.0 lifted the freeze for its clock gates (commit 4eafdf7), and the
sources after release 2.0 changed the RTL twice more, each for a fault that a
review or a test showed (section Release 2.1). The RTL of both
cells was frozen at commit da2a1ee. Its synthesis of ``cfr`` (run 19) gives
A_cell = 10,427 um2, which the same derivation rounds to the same outline.

Release 2.1 changed the RTL once after that freeze, at commit 3c8cb6f, for a
reason from its review: ``CAP[31:24]`` still read 0x02, so software could not
tell a cell with the faults of release 2.0 from one without them. The field now
reads 0x03 in both cells, and nothing else in ``rtl/`` changed. The RTL of
release 2.1 is frozen at commit 3c8cb6f.

Because the data crosses the block from west to east twice, pass one is
placed in the west half, the shared solver and pool in the middle, and pass
two in the east half.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - macro
     - place
     - orientation
     - pins face
   * - ``u_dl1``
     - south-west corner
     - MY
     - east
   * - ``u_krn0``
     - middle of the south edge, west of the gap
     - MY
     - east
   * - ``u_krn1``
     - middle of the south edge, east of the gap
     - R0
     - west
   * - ``u_dl2``
     - south-east corner
     - R0
     - west
   * - ``u_lag``
     - middle of the north half, east of the solver
     - R0
     - west, to the solver

The macro pins all lie on one edge (M4), so the orientation decides which way
they face. Each kernel RAM draws 2 mW over 351 um2 (5.7 W/mm2). The two stand
21.6 um (80 rows) apart with the pool's tap multipliers between them, so that
their hot spots do not merge. With the gap they span 38.3 um of the south edge
and take 42 um, 34%, of the core's height. Every macro keeps a halo of 2.16 um
(eight rows) on each side. On its pin side a further 6.48 um is kept free of
placed cells by a soft blockage, so that repair can put the pin buffers next
to the 64 or 32 data pins. Macros sit on the track grid in R0 or MY only. Tap
cells stand every 25 um.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - edge
     - pins
     - count
     - layers
   * - west
     - ``s_axis_*``, spread over the middle of the edge
     - 65
     - M4, M6
   * - east
     - ``m_axis_*``, spread over the middle of the edge
     - 65
     - M4, M6
   * - north
     - APB, ``slot_strobe``, clocks and resets, ``dsp_clk`` at the middle
     - 86
     - M5, M7
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - M5, M7

At a pitch of 0.864 um the carrier pins take 56 um of the 129.6 um west and
east edges. The floorplan routes as planned. Global routing of run 3 ended with
no overflow, with M4 the busiest layer at 33% and the tightest gcell at 96% of
what detailed routing can fill. Runs 5 and 7 routed with no overflow and no
router violation, and so did run 9 with the spare cells and the denser grid,
and run 14 with the pass regions, runs 18 and 19 with the clusterers'
boxes and the capture registers' square, and runs 21 and 22 of release 2.1.

.. figure:: images/cfr_units.png
   :width: 100%

   Placement of run 21 (release 2.1) by unit, with the spare cells (``make
   unit-picture``).

The placement of run 21 follows the data flow in the passes. The input stage's
registers sit on the west edge, pass one's predictor fills the west region
with its delay-line logic beside ``u_dl1``, pass two's predictor fills the east
region with its delay-line logic beside ``u_dl2``, and each clusterer sits in
its box at the pool's edge. In the middle the register file and the bridge lie
next to the APB pins, the solver around the lag table and down into the gap
between the kernel RAMs, and the pool west and east of the kernel RAMs and
north of the gap. In release 2.0 (run 14) the pool filled the gap. A box for the tap products around the kernel RAMs put them back
there but missed setup at placement by 10.3 ps, so it was not taken (record
r19_cfr_head). The layout of run 21 carries 485.7 mm of wire, against
501.6 mm in run 19, 486.2 mm in release 2.0 and 444.8 mm in release 1.0. The
growth over release 1.0 comes from the scan chains, which follow the clock
leaves (section Hold repair), and the clusterers at the pool's edges.

Clock tree
----------

The ``dsp_clk`` tree starts at the pin in the middle of the north edge. Its
insertion delay must stay at or below 350 ps and its skew at or below 80 ps at
every corner. The registers on port paths are placed near their pins and must
be clocked near the mean arrival, because the port budgets count from it.
Inside the period of 1,017 ps this leaves 1,017 - 400 - 30 = 587 ps for an
input path and 1,017 - 450 - 30 = 537 ps for an output path, before setup and
the register's own offset from the mean.

The trees are built from SLVT ``BUFx12f`` buffers with a ``BUFx16f`` root and a
skew bound of 40 ps, which leaves half of the limit to routing and the fast
corner. Before the tree is built, each clock gate is moved to the middle of the
registers it drives, which keeps the gated and the free branches balanced, and
each SRAM clock gate is moved beside its macro's clock pin. The SRAM gates'
clock inputs are taken off the clock while the tree is built, because the tree
builder would give the macros a tree of their own, clocked well before the
registers. Each gate is then hung on the nearest leaf of the register tree
that sits behind no clock gate, and tried on every tree net within 50 um of it.
It stays on the net that brings the macro's clock pin nearest to the leaf's
arrival at both SS and FF, with a late pin counted double, because a late pin
needs hold delay on the macro's inputs and an early one costs setup on its
read paths.

The tree's levels lie about 55 ps apart at SS, and the gate adds about 40 ps
of its own, so a net one level above the leaves can leave the pin about 30 ps
early while a leaf leaves it late. Runs 18 and 19 met this at one SRAM each,
whose pin then set the skew (53.7 ps and 46.4 ps at SS). The stage therefore
also tries a chain of one to three SLVT buffers (``BUFx2`` or ``BUFx4f``)
between the gate and each of the two nets that leave the pin early by the
least, and keeps the connection with the smallest miss. In run 3 the
``dsp_clk`` tree had 359 buffers in 8 levels and the ``pclk`` tree 6 buffers
in 2.

The project's clock-tree check takes the late arrival of the rising edge at
every sink of ``dsp_clk``, the spare flip-flops and the five SRAM pins
included. On the routed layouts of release 2.1 (run 21) and release 2.0 (run
14) it reads:

===========  ======  =====  ==============  ============  ========
Clock        Corner  Run    Mean insertion  Latest sink   Skew
===========  ======  =====  ==============  ============  ========
``dsp_clk``  SS      21     219.7 ps        233.3 ps      25.0 ps
``dsp_clk``  FF      21     138.9 ps        147.5 ps      18.8 ps
``dsp_clk``  SS      14     228.1 ps        242.4 ps      33.1 ps
``dsp_clk``  FF      14     142.0 ps        151.0 ps      21.2 ps
===========  ======  =====  ==============  ============  ========

In run 21 the SRAM pins arrive at 210.4 to 220.8 ps at SS, inside the
registers' 208.3 to 233.3 ps, and at 128.7 to 135.6 ps at FF, where the
earliest (``u_krn0``) comes 1.2 ps before the earliest register. One SRAM
gate took one delay buffer (``u_dl2``) and one took two (``u_krn1``). Release 1.0 read at most
233.5 ps with 23.7 ps of skew at SS. The ``dsp_clk`` tree is thus well inside
both limits at both corners. It is shorter than the 350 ps
that the neighbours are assumed to have, so *Greenstone-CFR integration
notes*, section Clocks, says how the edges are lined up at the carrier ports.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - clocks
     - port delays
   * - ``func``
     - ``dsp_clk`` 1,017.25 ps with 30 ps setup and 8 ps hold uncertainty,
       ``pclk`` 8 ns with 250 ps uncertainty
     - carrier input 400 ps, carrier output 450 ps, ``slot_strobe`` 500 ps,
       APB 4 ns
   * - ``shift``
     - both clocks 10 ns, same uncertainty
     - every port 2 ns

Setup and hold are signed off at SS (0.63 V, 100 C) and FF, with 5% OCV and
extracted parasitics. Synthesis and repair choose among LVT, RVT and SLVT
cells, and SLVT must stay at or under 35% of cells. In ``func`` the scan ports
carry no function, so ``scan_en`` is held low by case analysis and paths from
``scan_in`` or to ``scan_out`` are false paths, each with its reason. The
reset inputs and the bridge's crossings are bounded by a maximum delay instead
of a port budget. The clusterer's loop has no exception, and its worst setup
slack is reported at both corners and must not be negative.

The routed layout of run 14 gives these figures with propagated clocks and the
flow's own extraction, in both modes. Paths into or out of an SRAM rest on its
typical-only view and are estimates.

===================================  ==========  ==========
Figure                               SS          FF
===================================  ==========  ==========
Setup WNS                            +17.1 ps    +326.3 ps
Hold WNS                             +17.5 ps    +10.2 ps
Setup and hold TNS                   0           0
Clusterer loop, into the table       +295.3 ps   +647.4 ps
Clusterer loop, out of the table     +263.8 ps   +617.0 ps
SLVT share of cells                  30.9%
===================================  ==========  ==========

The tightest paths at SS run into the solver's diagonal and complex products
(+17.1 ps) and into the pool's tap products from the kernel weights
(+18.4 ps). The SLVT share rose from release 1.0's 26.7%, because timing
repair now closes the longer wires between the pass regions and the middle with
faster cells.

Release 2.1 (run 21) reads +18.9 ps of setup at SS and +10.0 ps of hold at FF,
+117.9 ps at SS and +526.3 ps at FF on the routed clusterer loop with its
extracted wires (read again on run 23's identical layout, since the first
report of +252.8 ps had timed the loop without them), and an SLVT
share of 26.2%. Its tightest path at SS runs from ``u_pred1.nco_freq[0]`` into
the NCO's phase accumulator (record r21_release21), and section Derivative
``cfr_pool8``, Against ``cfr``, gives its other figures.

Hold repair
~~~~~~~~~~~

The 250 ps of ``pclk`` uncertainty applies to hold as well, so the ``pclk``
paths, the APB ports and the ``pclk`` scan chain need about 250 ps of hold
delay at FF, and the scan inputs of the ``dsp_clk`` chains need some wherever a
shift path crosses from one clock leaf to a later one. The plan budgeted about
1,000 hold cells. Release 1.0 ended with 5,289, in chains of ``BUFx2`` cells of
about 14 ps each, most of them on ``pclk`` paths (2,925) and on the scan inputs
of ``dsp_clk`` chains whose neighbours sat on different clock leaves (1,597).

Release 2.0 attacks both causes. Hold repair may use the kit's hold buffer
``HB4xp67`` (RVT), which gives about 35 ps at FF in the area of a ``BUFx4``,
and only hold repair may use it, because it is slow for anything else. The
scan chains are ordered again after the clock tree (section Test), which cut
the steps between clock leaves along the chains from 4,819 to 648. Repair
runs after the clock tree and after global routing on estimated wires, each
over the four scenes (``func`` and ``shift`` at SS and FF) with a margin of
10 ps, and the last repair runs in a stage of its own on the routed and
extracted database with a margin of 5 ps, routing only the nets that it
changed. ``scripts/hold_cells.py`` counts the hold cells of a netlist by where
their chains end and by the stage that added them (``make hold-cells``), and
the release 2.0 goal is at most 2,600.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12

   * - where the chains end
     - release 1.0
     - release 2.0
     - cells per chain in 2.0
   * - ``pclk`` scan inputs (``shift``)
     - 1,214
     - 467
     - 5.9
   * - ``pclk`` data inputs in ``u_apb`` (``func``)
     - 1,078
     - 454
     - 6.9
   * - APB output ports, directly or through their port buffer
     - 633
     - 275
     - 5.0
   * - ``dsp_clk`` scan inputs (``shift``)
     - 1,597
     - 319
     - 1.1
   * - ``dsp_clk`` data inputs of ``u_input`` (carrier input ports)
     - 185
     - 136
     - 2.0
   * - SRAM inputs
     - 493
     - 90
     - 1.0
   * - other ``dsp_clk`` data inputs
     - 89
     - 143
     - 1.0
   * - all
     - 5,289
     - 1,884
     -

In run 14 the clock tree stage added 1,404 of them, global routing 466 and the
routed repair 14. In run 21 (release 2.1) they added 1,328, 426 and 24, 1,778
in all. The ``pclk`` chains are less than half as long because each
cell gives more delay. The ``dsp_clk`` scan inputs need a tenth as many, because
most shift paths now stay on one leaf. The other ``dsp_clk`` data inputs rose
from 89 to 143, 74 of them into pass two's predictor.

A signal that crosses between the clocks often feeds logic of its own domain
too. The bridge's request, for example, feeds its own next state and the next
flop of chain 15, and hold repair for those paths put its delay cells ahead of
the fork, on the wire that the crossing's maximum delay bounds. In release 2.0
six hold buffers sat on the request ahead of its synchronizer, and the
crossing kept 140 ps of its 1,017 ps at SS. Before hold repair the clock tree
stage therefore copies every gate on any path from the other clock to each
first stage and to each request and answer word of the bridge. The copies feed
each other, take their other inputs from the original nets and drive only the
crossing. Hold repair buffers only the loads that need it, so it leaves the
copies alone. Copying only the worst path, as runs 18 and 19 did, left one
held address bit of a later placement behind a side input with six hold
buffers, and that crossing kept 33.5 ps at the clock tree stage. In runs 21
and 22 the stage copied 155 gates for 81 crossing sinks in each cell, and the
tightest crossing kept 749.2 ps at SS in run 21 and 735.4 ps in run 22.

Power
-----

The rails of the standard-cell rows run on M1 and M2. The core grid has straps
of each rail every 5.4 um on M5 and M6 and every 10.8 um on M7. M8 and M9
belong to the SoC's power, and the block carries 1.6 um straps of each rail
on them every 5.4 um, run out to the die edge, with the two rails evenly
interleaved. Signals are routed on M2 to M7 and the clock trees on M4 to M7.

Each SRAM has a grid of its own over it, with straps of each rail every
2.16 um on M5 and M6 and every 4.32 um on M7, joined to the SRAM's M4 supply
straps and to the mesh above. An SRAM draws its 2 mW from the middle of its M4
straps, so without this grid the current would crowd into the few core straps
that cross the macro. The macro grid has no halo, so the core straps reach the
macro's edge and the rows beside it keep their vias.

For the analysis the grid is fed where the SoC's bumps would sit. Each rail
has a bump every 50 um in both directions, with the second rail's bumps moved
by half a pitch in both. A bump is modelled as a 16 um pad that feeds every M9
strap of its rail lying under it, because feeding it at one point would leave
the spreading resistance near the pad to dominate the drop.

Static IR drop must stay at or below 3% of the supply on each rail, at the
workload's power. This is the block's own share. The drop in the SoC's bumps,
package and mesh above the pads adds to it.

The workload draws 35.42 mW in the whole sign-off of release 2.1 (run 21), of
which 11.4 mW is in the SRAMs (2.9 mW from their Liberty views and the 8.5 mW
fixed per macro: 2 mW for each of the four larger SRAMs and 0.5 mW for the lag
table). Release 2.0 drew 35.95 mW (run 14). Release 1.0 drew 49.5 mW (run 9), of which 13.9 mW
came from the SRAM views with a free-running clock. Like every power and IR
figure here these are estimates, because the SRAM views are typical only.
The record of run 14 gives the power by class before and after.

Bump alignment
~~~~~~~~~~~~~~

The eight instances sit at different offsets under the SoC's bump array, so
the block must meet the limit at every alignment. An alignment is given here
by the offset of one VDD bump from the die centre, and it repeats every 50 um
in both directions. The drop is highest at the SRAM supply pins, whose current
is concentrated, and most of all at the two SRAMs in the south corners, which
have no bump on two sides. A pad feeds the die only where it covers an M9
strap, so a column of bumps counts when its centre lies within 8 um of the
first or last strap of its rail. On this die (179.712 x 129.600 um) each rail
then gets three or four bump columns and two or three rows, and 6 bumps at
the fewest. The alignments that can give the most drop put 6 bumps of one rail
on the die, with the bump nearest to a corner SRAM as far from it as the pitch
allows (about 45 um). The alignments that leave a kernel RAM or the lag table
farthest from a VDD bump, and the one that the plan assumed, with the bump grid
centred on the die, are listed for comparison.

The sign-off check ``ir`` was run on the routed layout of release 1.0 (run 9)
at each of these alignments, each in a run of its own. The SRAMs' power comes from their
typical Liberty views and the specification's figures together, so every
figure below is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 16 12 22 22

   * - alignment
     - VDD bump offset (um)
     - bumps on the die (VDD, VSS)
     - VDD drop
     - VSS drop
   * - VDD farthest from ``u_dl1``
     - +7.6, -23.0
     - 6, 12
     - 16.5 mV, 2.36%, at ``u_dl1``
     - 7.3 mV, 1.04%
   * - VDD farthest from ``u_dl2``
     - -7.4, -23.0
     - 6, 12
     - 14.4 mV, 2.05%, at ``u_dl2``
     - 7.3 mV, 1.04%
   * - VSS farthest from ``u_dl1``
     - -20.2, +2.0
     - 12, 6
     - 6.9 mV, 0.99%
     - 13.4 mV, 1.92%, at ``u_dl1``
   * - VSS farthest from ``u_dl2``
     - +20.2, +2.0
     - 12, 6
     - 6.9 mV, 0.99%
     - 11.8 mV, 1.69%, at ``u_dl2``
   * - VDD farthest from ``u_krn0``
     - +11.6, -18.8
     - 12, 12
     - 7.4 mV, 1.06%
     - 7.6 mV, 1.09%
   * - VDD farthest from ``u_lag``
     - +22.4, +6.2
     - 12, 9
     - 7.2 mV, 1.03%
     - 8.6 mV, 1.23%
   * - grid centred on the die
     - -12.5, -12.5
     - 12, 12
     - 9.0 mV, 1.28%
     - 7.6 mV, 1.08%

The first row is the worst, and the block is signed off at it: the sign-off
configuration's feed points are those of that alignment. Every alignment stays
within the 3% limit, so the SoC may place the instances anywhere under its bump
array. With the grid of run 8 (M8 and M9 every 10.8 um and no straps of the
SRAMs' own), the same alignments reached 4.75% on VDD and 4.82% on VSS, so the
denser mesh and the SRAM grids are needed.

Release 2.0 keeps this grid and draws 27% less power. Its whole sign-off (run
14), fed at the first alignment, read 11.0 mV (1.58%) on VDD at ``u_dl1`` and
6.0 mV (0.86%) on VSS. An ``ir`` run on the same layout at the third alignment,
the worst for VSS, read 5.5 mV (0.79%) on VDD and 8.9 mV (1.28%) on VSS at
``u_dl1``. The other alignments were not run again on release 2.0's layout.

Test
----

Every flip-flop is on a scan chain, and all resets are synchronous. The chains
are stitched by location after global placement. The 9,799 ``dsp_clk``
flip-flops are split west to east into 15 stripes, one chain each (chains 0 to
14), and the 86 ``pclk`` flip-flops form chain 15, so each chain stays on one
clock. A ``dsp_clk`` chain runs up the west half of its stripe and down the
east half, so it starts and ends near the scan pins on the south edge. In run
7 the ``dsp_clk`` chains hold 652 to 654 flip-flops each, and in run 14 653 to
654. Each synchronizer's second stage follows its first stage in the
chain, so a first stage drives only the flop that resolves it.

After the clock tree is built, each chain is ordered again within its stripe
(section Timing). It keeps its flip-flops and its ends, and the flip-flops are
chained by nearest neighbour from the chain's input, with a step onto another
leaf of the clock tree counted as 15 um longer. Most shift paths then launch
and capture on one leaf net and need no hold delay.

In mode ``shift``, ``scan_en`` is high and both clocks run at 100 MHz. Every
clock gate takes ``scan_en`` on its test enable, through a tree of 585 buffers
in four levels (run 3). The SRAMs are not in the chains. Both modes hold
``scan_en`` constant, so timing gives the tree no slew; the routed repair times
it with ``scan_en`` free in ``shift`` at SS and steps up each tree buffer that
drives a pin above 256 ps, 80% of the kit's limit of 320 ps (run 28).

Note that the kit's scan flip-flops have only an inverted output, so each stage
stores the complement of the stage before it. A pattern shifted through a chain
of odd length comes out inverted.

A simulation of the final netlist of run 14 without timing shifts a random
pattern through each of the sixteen chains in mode ``shift``, and found none of
the 1,024 bits it compares wrong. Shift-mode hold is left to sign-off's timing.

Spare cells
-----------

The layout carries spare cells, so that a logic fix after tape-out can be made
by rewiring in the metal layers alone. They are placed by the flow's own stage
after the scan chains are stitched and before detailed placement, so that
timing repair and legalization see them.

A block of this size usually carries spares of about 1% of its cells. The 74,789
synthesized cells call for some 750. The spares come in 64 groups, and each
group holds twelve gates, a tie cell and, in every second group, a scan
flip-flop, which makes 864 cells (1.2%).

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 14

   * - kind
     - cell
     - per group
     - in all
   * - inverter
     - ``INVx2``
     - 2
     - 128
   * - NAND
     - ``NAND2x1``
     - 2
     - 128
   * - NOR
     - ``NOR2x1``
     - 2
     - 128
   * - AOI
     - ``AOI21x1``, ``AOI22x1``
     - 1 each
     - 128
   * - OAI
     - ``OAI21x1``, ``OAI22x1``
     - 1 each
     - 128
   * - multiplexer
     - ``AO22x1``
     - 1
     - 64
   * - buffer
     - ``BUFx2``
     - 1
     - 64
   * - scan flip-flop on ``dsp_clk``
     - ``SDFHx1``
     - 1 in every second group
     - 32
   * - tie low
     - ``TIELOx1``
     - 1
     - 64

The kit has no multiplexer cell, so ``AO22x1`` with one of the group's
inverters on the select forms one. Every spare is RVT, the threshold of most of
the block's flip-flops, and the set takes 91 um2, 0.4% of the core.

The groups go where the logic is. The core is divided into 8 x 6 tiles of about
21.9 x 20.9 um, and the 64 groups are shared out over the tiles in proportion
to the cell area that global placement put in each (largest remainder first).
Tiles of the predictors, the solver and the pool therefore get two groups, and
tiles mostly covered by SRAMs get none. Inside a tile, the groups sit at evenly
spaced quantiles of its cells from west to east, each group in one row, and
detailed placement legalizes them among the logic.

Each group's inputs are tied low by its own ``TIELOx1`` and its outputs are
left open. The scan flip-flops' clock pins hang on the ungated ``dsp_clk`` net,
so the clock tree reaches them and an ECO can use them as ordinary registers.
They are not on the scan chains. Gates and tie cells carry ``dont_touch`` so
that timing repair leaves them alone, and an ECO script clears it on the cells
it uses. The flip-flops do not carry it, because the clock tree builder can't
connect a clock pin that is under ``dont_touch``.

The names follow one pattern, ``spare_gNN_KIND_M``, where ``NN`` is the group,
``KIND`` is one of ``inv``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
``aoi22``, ``oai22``, ``ao22``, ``buf`` or ``sdff``, and ``M`` counts the copies
in the group. The tie cell is ``spare_gNN_tielo`` and its net
``spare_gNN_tie``. ``get_cells spare_*`` finds them all, and
``get_cells spare_*_nand2_*`` one kind. The stage writes the group centres to
``spares/spares.txt`` in the build folder, and ``doc/images/cfr_spares.png``
(``make spare-picture``) shows the groups on the placement of run 14.

In runs 9 and 14 all 864 spares reached the routed netlist. Sign-off's
structure, equivalence and netlist checks pass with them and need no entry,
because no output depends on them, and the equivalence job proves the placed
and routed netlists with them in. In release 1.0 the spare flip-flops carried
the slowest clock edge of the block, 53.4 ps at TT against the sign-off limit
of 60 ps, because they hang on the tree's leaves wherever their groups fall.
In release 2.0 the slowest clock edge is 33.6 ps at TT.

Releases
--------

Release 1.0 is the first tape-out of the block. Release 1.1 changed two things
that software sees: a clearing write to a counter loads the events of its own
cycle instead of 0, a write to ``SOLVER_WORST`` loads the latency of a cluster
whose last weight is written in that cycle, and ``CAP[31:24]`` reads 0x01. It
was made as a metal-only change of release 1.0's routed database, with 73 of
the spare cells and no cell added, moved or resized, and its RTL, model and
testbench changes were patches applied to a copy of release 1.0's sources. That
ECO stage and its patches are part of commit ce5c6f7, from which both releases
are rebuilt, and its records are runs 11 and 12.

Release 2.0 is a full-layer revision of release 1.1. It takes release 1.1's
function into the sources, reads 0x02 in ``CAP[31:24]`` and otherwise behaves
exactly as release 1.1 at every port and register. It draws less power and
needs fewer cells, and it stays a drop-in replacement: the outline, the pins
(names, layers, shapes, places and order), the port budgets and the supply pins
are those of release 1.x. These are the changes:

- Clock gates on the five SRAMs and on 1,850 register flip-flops that hold
  (sections Memories and Clocks and resets), reviewed before the RTL was
  written (*Greenstone-CFR design review*, rows R26 to R31).
- A placement region for each pass (section Floorplan).
- Scan chains ordered by clock leaf after the tree, and hold repair with the
  kit's hold buffer (section Hold repair).
- The last hold and setup repair in a stage of its own on the routed database.
- The spare cells by the same scheme as in release 1.x, placed where the new
  placement puts the logic.

The power report by unit of release 1.0's whole sign-off gave the reason for
the RTL change after the freeze: the five SRAM views drew 13.9 mW with a clock
that runs every cycle, and 2,233 flip-flops of the pool drew 2.72 mW while they
mostly held. Each gate opens in scan shift and during every reset, keeps the
carrier latency at 631 cycles, and leaves the clusterer's loop without a gate
or an exception.

Release 2.1
~~~~~~~~~~~

Release 2.1 holds both cells (section Derivative ``cfr_pool8``), reads 0x03 in
``CAP[31:24]`` and corrects two faults of releases 1.x and 2.0, which are also
listed in *Greenstone-CFR interface*, section Differences between releases,
and in *Greenstone-CFR integration notes*, section Errata:

- ``STATUS.IDLE`` rose in the cycle of the pool's last kernel read, so a kernel
  access performed in that cycle could take the RAM from the last tap. The
  pool now counts that read as activity (*Greenstone-CFR design review*, row
  R32). The draining bound is unchanged.
- Each clusterer loaded the committed settings again at the first composite
  after a realignment, so a strobe accepted a few samples after it switched
  the thresholds before the marked sample. The clusterers now load at the
  flush and at marks only, as section Settings and the mark states.

Four flow changes move the layout of ``cfr`` as well. The clusterers leave
the pass regions, and the pool's capture registers are held at the middle of
the core (section Floorplan). Every gate on a path of a clock crossing gets a
copy of its own before hold repair (section Hold repair). Each SRAM clock gate
may take a short chain of delay buffers, so that its macro pin lands among the
registers' arrivals (section Clock tree). Outline, pins, port budgets and
supply pins stay those of release 2.0. Run 19 signed off ``cfr`` from the
sources after release 2.0 with the first three changes, runs 21 and 22 recorded
the sign-off of both cells of release 2.1, and run 23 rebuilt both from a fresh
clone of the release commit, signed them off and passed the release bars.

Derivative ``cfr_pool8``
------------------------

``cfr_pool8`` is the block with eight pulse generators, for an SoC that needs
the throughput that the requirements describe: one applied peak per 32
composite samples instead of 64. ``rtl/cfr_pool8.sv`` holds ``cfr`` as
``u_cfr`` with ``POOL_SIZE`` at 8, under a name of its own so that an SoC can
hold both cells, and every other RTL file is shared. The ports, the pins with
their sides, order and layers, the clocks, modes and port budgets, the memories
and every target are those of ``cfr``. ``CAP[3:0]`` reads 8, and *Greenstone-CFR
interface*, section Cells, lists what differs at the ports and registers. The
derivative was reviewed before its design work (*Greenstone-CFR design review*,
rows R32 to R36).

Function
~~~~~~~~

Generator g reads both kernel RAMs at sample phase g, so with eight generators
busy each kernel RAM is read in every cycle, which is the cap that section
Booking and the pulse pool states. Generator 7's product reaches the
correction sum at ``ph`` = 3 of the pulse's slot, one cycle before the
subtraction, so the latency stays 631 cycles. Eight taps at full scale sum to
at most 8 x 131,071, which the 21-bit correction sum holds exactly. The booking
searches eight generators in the same cycle count. The draining bound does not
depend on the pool size, because the last pulse of either pass still ends by
slot m_s + 92.

The testbench runs the same twelve runs on the derivative with cases that the
model generates for eight generators (``tests/cases/pool8``). The whole
sign-offs of release 2.1 (runs 21 and 22) read these figures:

=====================================  ==============  ==============
Figure                                 ``cfr``         ``cfr_pool8``
=====================================  ==============  ==============
pool size, from ``CAP``                4               8
peak interval, workload                64 cycles       32 cycles
interval times pool size               256             256
carrier latency, every beat            631 cycles      631 cycles
solver latency, worst in workload      35 cycles       35 cycles
=====================================  ==============  ==============

The workload offers 678 peaks in 200 windows, three or four per pass one
window, and eight generators book 400 of them, two per 64 cycles. In the
``tables`` run the last pulse ends 92 samples after the disabling mark, and
``STATUS.IDLE`` reads 0 at 84 samples and 1 at 94.

Size
~~~~

The derivative's first synthesis (run 16) took release 2.0's RTL with
``POOL_SIZE`` at 8, and run 22 took release 2.1's RTL. The table gives both
beside ``cfr`` of release 2.1 (run 21), with cell areas by the LEF outlines.

==============  ==============  ==============  ==============
Unit            ``cfr``,        ``cfr_pool8``,  ``cfr_pool8``,
                run 21          run 16          run 22
==============  ==============  ==============  ==============
``u_solver``    19,738          20,185          20,145
``u_pred1``     16,626          16,710          16,843
``u_pred2``     16,626          16,710          16,843
``u_pool``      14,287          18,729          18,888
``u_regs``      1,922           1,930           1,874
``u_clus1``     1,380           1,336           1,333
``u_clus2``     1,379           1,361           1,366
top level       1,161           1,079           1,079
others          2,063           2,172           2,145
total           75,182          80,212          80,516
registers       9,885           10,701          10,701
cell area       10,396 um2      11,004 um2      11,045 um2
==============  ==============  ==============  ==============

The four more generators add 4,601 cells to the pool, about 1,150 a generator,
and 816 registers. The derivative has 110 clock gates, 16 more than ``cfr``,
because each generator's two descriptors each have a booking gate and a weight
gate: 44 register gates over 2,586 flip-flops, and the five SRAM gates. The
totals count five cells more than the sign-off's ``synth_cells`` (75,177 and
80,511), which leaves out the constant drivers.

Outline
~~~~~~~

The outline follows the rule of section Floorplan, applied to the first
synthesis of the derivative, and its floorplan settings freeze the result as a
core area.

::

   A_cell  = 11,004 um2      80,212 cells by their LEF outlines (run 16)
   A_macro = 1,512 um2
   A_core  = (A_cell + A_macro) / 0.54 = 23,178 um2
   H       = sqrt(A_core / 1.4) = 128.67 um,  rounded to 60 x 2.16 = 129.600 um
   W       = 1.4 H = 181.44 um,               that is 420 x 0.432 = 181.440 um

The core is 181.440 x 129.600 um (23,515 um2, 3,360 sites by 480 rows), and
with the margin of 2.16 um the die is 185.760 x 133.920 um (24,877 um2). The
frozen RTL gives A_cell = 11,020 um2, so the same rule gives H = 128.75 um,
which rounds to the same 60 groups of eight rows, and the outline stands. The
65 carrier pins at 0.864 um take 55.3 um of the 133.92 um west and east edges,
and the pins keep ``cfr``'s sides, order and layers.

Floorplan
~~~~~~~~~

The floorplan and power grid scripts are ``cfr``'s, with the instance names
below ``u_cfr``, and the grid keeps ``cfr``'s strap pitches over the larger core.
The delay lines sit in the south corners, the kernel RAMs 21.6 um apart at the
middle of the south edge with the pool between and beside them, and the lag
table in the middle of the north half with the solver around it. The pass
regions are 40.6 um wide in the west and 39.3 um in the east, each clusterer
has its box at its pass's edge of the middle, and the capture registers their
square of 13.0 um at the middle of the core.

.. figure:: images/cfr_pool8_units.png
   :width: 100%

   Placement of run 22 by unit, with the spare cells (``make CELL=cfr_pool8
   unit-picture``).

The placement follows the data flow: pass one's predictor fills the west
region with the input stage's registers at the west edge, pass two's predictor
fills the east region, each clusterer sits in its box at the pool's edge, the
pool fills the south of the middle between and beside the kernel RAMs, and
the solver fills the north of the middle around the lag table, with the
register file and the bridge next to the APB pins. Timing repair put 77 cells
on 43 nets after the clusterers' registers.

With scan flip-flops, clock gates, OCV and uncertainty in and the clocks still
ideal, the placed design of run 18 meets setup at SS with +12.0 ps, and the
clusterer loop reads +189.1 ps at SS and +568.7 ps at FF with no exception. The
first placement of run 16, with the clusterers in the pass regions, read
+12.9 ps. Global routing ends with no overflow of real tracks, M4 the busiest
layer, and detailed routing with no violation.

Clock tree
~~~~~~~~~~

The tree is built as in section Clock tree. It clocks 816 more registers than
``cfr``'s on a die 6.0 um wider and 4.3 um taller, and the project's check on
the routed layouts of run 22 (release 2.1) and run 18 reads:

===========  ======  =====  ==============  ============  ========
Clock        Corner  Run    Mean insertion  Latest sink   Skew
===========  ======  =====  ==============  ============  ========
``dsp_clk``  SS      22     222.2 ps        243.4 ps      32.2 ps
``dsp_clk``  FF      22     138.8 ps        154.0 ps      23.7 ps
``dsp_clk``  SS      18     223.9 ps        237.4 ps      53.7 ps
``dsp_clk``  FF      18     140.2 ps        148.7 ps      34.6 ps
===========  ======  =====  ==============  ============  ========

In run 18 the skew came from ``u_dl2``'s clock pin, which arrived at 174.5 ps
at SS against 208.1 ps at its leaf, because no tree net within 50 um of its
gate brought it nearer. In run 22 ``u_dl2``'s gate hangs on its leaf through
two delay buffers (section Clock tree), and the SRAM pins arrive at 213.0 to
223.7 ps at SS, inside the registers' 211.2 to 243.4 ps. At FF the earliest
(``u_dl1``, 130.3 ps) comes 0.3 ps before the earliest register. The skew is
thus set by the register leaves at both corners.

Sign-off figures
~~~~~~~~~~~~~~~~

The whole sign-off of run 22 (``make CELL=cfr_pool8 signoff-record``) gave
SIGNOFF PASS: every check passed in both modes at SS, TT and FF, with every
goal of the derivative's limits, the outline goal of at most 24,877 um2 among
them, and it wrote its figures to ``runs/signoff.csv``, which later whole runs
of the derivative are held to. The project's own checks passed on the same
layout, and the equivalence checker proved its routed netlist equal to the RTL.
Paths through the SRAMs, the power and the IR drop rest on the SRAMs'
typical-only views and are estimates.

======================================  ==========================================
Figure                                  Run 22
======================================  ==========================================
setup WNS, ``func`` at SS               +33.8 ps (in the solver)
hold WNS, ``func`` at FF                +9.5 ps
setup WNS, ``shift`` at SS              +735.4 ps (a held write data bit of the
                                        bridge, a bounded crossing)
clusterer loop, placed                  +177.8 ps at SS, +563.1 ps at FF
clusterer loop, routed                  +271.0 ps at SS, +630.1 ps at FF
workload power                          37.54 mW, of which 12.28 mW in the SRAMs
IR drop at the signed-off alignment     1.457% on VDD at ``u_dl1``, 0.74% on VSS
die area                                24,877 um2 (goal at most 24,877 um2)
cell area, routed utilization           12,618 um2, 60.5%
SLVT share                              23.9%
hold cells, timing repair cells         1,790, 4,213
wire length                             513,300 um, no router violation
coverage, testbench alone               99.4% of lines, 98.2% of branches
mutants, both benches                   30 of 30 and 20 of 20 (27 of 30 and 19 of 20 with the
                                        testbench alone)
======================================  ==========================================

Against ``cfr``
~~~~~~~~~~~~~~~

The table sets the derivative of release 2.1 (run 22) beside ``cfr`` of
release 2.1 (run 21). Both are built by the same flow, each with its own
floorplan settings and bump alignment. The power classes come from ``make
power-classes`` on each run's whole sign-off and the workload of each cell's
own cases, in which the derivative's kernel RAMs are read in every cycle while
the pool is full. They are estimates.

==========================================  ====================  ====================
Figure                                      ``cfr``, run 21       ``cfr_pool8``, run 22
==========================================  ====================  ====================
synthesized cells, of them in ``u_pool``    75,182, 14,287        80,516, 18,888
routed cell area (standard cells)           11,841 um2            12,618 um2
routed utilization                          61.2%                 60.5%
die area                                    23,291 um2            24,877 um2
wire length                                 485,670 um            513,300 um
timing repair cells                         4,043                 4,213
hold cells                                  1,778                 1,790
SLVT share of cells                         26.2%                 23.9%
clusterer loop placed, SS and FF            +140.5, +530.0 ps     +177.8, +563.1 ps
clusterer loop routed, SS and FF            +117.9, +526.3 ps     +155.0, +559.3 ps
``dsp_clk`` mean insertion, SS and FF       219.7, 138.9 ps       222.2, 138.8 ps
``dsp_clk`` latest sink, SS and FF          233.3, 147.5 ps       243.4, 154.0 ps
``dsp_clk`` skew, SS and FF                 25.0, 18.8 ps         32.2, 23.7 ps
mean arrival at port registers, SS and FF   196.1, 128.4 ps       201.2, 131.2 ps
workload power, total                       35.42 mW              37.54 mW
SRAM views, of them the kernel RAMs         2.91, 1.14 mW         3.78, 1.98 mW
SRAM power fixed per macro                  8.50 mW               8.50 mW
clock gates and tree buffers                2.90 mW               2.98 mW
registers, of them the pool's               6.80, 0.75 mW         7.31, 1.02 mW
hold and timing repair buffers              0.08, 2.10 mW         0.06, 2.17 mW
predictors' logic                           11.01 mW              11.21 mW
other logic                                 1.12 mW               1.53 mW
==========================================  ====================  ====================

The cells by unit are in section Size. The loop slack, clock tree, hold cell,
SLVT and utilization figures come from the project's own checks on each run's
layout, the port register arrival, area, wire and power from the whole
sign-off.

Bump alignment
~~~~~~~~~~~~~~

The bump alignments were searched again on this die (design review R33), on a
grid of 0.5 um over one pitch, for those that leave each SRAM farthest from a
bump of either rail. Each row is an ``ir`` run of its own on the layout of
run 22, and the first row is the alignment of the sign-off configuration,
which reads the most drop of every rail and alignment.

.. list-table::
   :header-rows: 1
   :widths: 28 16 12 22 22

   * - alignment
     - VDD bump offset (um)
     - bumps on the die (VDD, VSS)
     - VDD drop
     - VSS drop
   * - VDD farthest from ``u_dl1``, signed off
     - +5.5, -25.0
     - 6, 12
     - 10.2 mV, 1.457%, at ``u_dl1``
     - 5.2 mV, 0.74%
   * - VDD farthest from ``u_dl2``
     - -5.0, -25.0
     - 6, 12
     - 10.1 mV, 1.446%, at ``u_dl2``
     - 5.2 mV, 0.74%
   * - VSS farthest from ``u_dl1``
     - -22.0, 0.0
     - 12, 6
     - 4.7 mV, 0.67%
     - 8.1 mV, 1.16%, at ``u_dl1``
   * - VSS farthest from ``u_dl2``
     - +22.5, 0.0
     - 12, 6
     - 4.8 mV, 0.68%
     - 7.8 mV, 1.12%, at ``u_dl2``
   * - VDD farthest from ``u_krn0``
     - +10.0, -19.0
     - 12, 12
     - 6.6 mV, 0.94%
     - 5.3 mV, 0.76%
   * - VDD farthest from ``u_lag``
     - -25.0, +8.0
     - 12, 9
     - 5.8 mV, 0.83%
     - 7.2 mV, 1.03%
   * - grid centred on the die
     - -12.5, -12.5
     - 12, 12
     - 5.9 mV, 0.85%
     - 5.8 mV, 0.83%

Every alignment stays within the 3% limit. On run 18's layout the two
alignments that leave a delay line's SRAM farthest from a VDD bump read
1.462% and 1.463%, and the derivative was signed off at the one that read
less. On run 22's layout the alignment of the sign-off configuration reads
1.457% and its mirror 1.446%, so it stands for release 2.1. On the layout of
the mended RTL (run 30) the mirror reads 1.419% and the first row 1.414%, so
the head's configuration takes the mirror (run 31).

RTL freeze
~~~~~~~~~~

The derivative's RTL was frozen at commit da2a1ee, which both cells share, and
is frozen for release 2.1 at commit 3c8cb6f, which changes only the release
field ``CAP[31:24]`` to 0x03 (section Floorplan, RTL freeze). A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
written in its commit. The full pass of run 18 and the release runs 21 and 22
called for no RTL change. Two changes came after the first synthesis and before the freeze,
both corrections of faults that ``cfr`` shares (section Release 2.1).

Speed grade ``cfr_1228``
------------------------

``cfr_1228`` is the cell ``cfr`` closed at 1228.8 MHz, eight times a carrier rate
of 153.6 Msps, for an SoC whose channel filters deliver the two carriers at that
rate. Its top is ``cfr``, so the testbench and its cases test it as they test
``cfr``, and an SoC holds one grade. The ports and their names, the pin sides and
order, ``pclk`` and its budgets, the modes, the port budgets in picoseconds, the
five memories, ``POOL_SIZE`` at 4, the function at every port and register in
samples and cycles, the carrier latency of at most 640 cycles and every other
target of ``cfr`` stay. The ``dsp_clk`` period falls from 1017.25 ps to 813.80 ps,
the outline is the grade's own by the rule of section Floorplan, and the macro
power for the IR analysis rises with the clock to 2.5 mW for each 128x64 and
256x32 macro and 0.625 mW for the 64x28. The grade builds with ``make
CELL=cfr_1228``, from the same RTL as both other cells, and its constraints are
``constraints/func_1228.sdc``.

Budget
~~~~~~

Each stage of ``dsp_clk`` must fit its logic between the launch and the capture of
its registers. At SS with the scan flop's clock-to-output of about 54 ps, its
setup of about 30 ps and the 30 ps of uncertainty, 813.80 ps leave about 700 ps of
logic for each stage, against about 903 ps at 1017.25 ps. The trial of release
2.1's RTL at the new clock (run 24, before any RTL change) read these gaps with
ideal clocks after placement. The cycles are those that the testbench, the
carrier latency and the throughput see, and none of them changes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - unit
     - cycles
     - worst slack, run 24
     - cure, in order
   * - ``u_pred1``, ``u_pred2``
     - at most 10 of the pass's latency share, margin 12 in pass one and 7 in
       pass two
     - -110.3 ps
     - Booth selects decoded one cycle earlier, rotation and square split over the
       existing registers, the NCO accumulator by the flow. A stage added here is
       the fallback and uses one cycle of each pass's margin.
   * - ``u_solver``
     - 35 from a window close, at most 40 from a delivery
     - -110.1 ps
     - Step decodes and operand selects registered one step earlier, the lag
       table's read data taken into a register before its sum. No cycle is added.
   * - ``u_pool``
     - 1 from the weight register to the first product, the subtraction by
       ``ph`` = 6 and one output register
     - -97.4 ps
     - Tap products split over the existing registers, ranking one cycle earlier.
       A stage in the subtraction path would move the carrier latency and is not
       used.
   * - ``u_clus1``, ``u_clus2``
     - 1 for the insertion loop, 2 to delivery
     - +65.9 ps
     - none, the loop stays one cycle with no exception
   * - delay lines, input, registers, bridge
     - 39 slots each pass, 631 cycles in all
     - met
     - none

The SRAM paths of the solver and the pool rest on the typical-only views with the
10% derate of section Timing, so their slack is an estimate. The clusterers' loop
maps faster at this clock than a scaling of ``cfr``'s placed slack foretold
(+140.5 ps at 1017.25 ps, so about -63 ps), and has room at both corners.

Outline
~~~~~~~

The grade's first synthesis (run 24) gives 10,473.1 um2 of cells by their LEF
outlines and 1,512.3 um2 of macros, so (10,473.1 + 1,512.3) / 0.54 = 22,195 um2.
H = sqrt(22,195 / 1.4) = 125.91 um rounds to 58 groups of eight rows
(125.280 um), and W = 1.4 H rounds to 406 x 0.432 = 175.392 um. The settings
freeze that core of 21,973 um2, the core of ``cfr``, and the die with its
2.16 um margins is 179.712 x 129.600 um (23,290.7 um2).

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

The grade takes ``cfr``'s floorplan unchanged, because its outline, macros, pins
and data flow are those of ``cfr`` and run 24's gaps lay inside the units, not on
the wires between them: pass one in the west region, pass two in the east, the
pool between the kernel RAMs at the middle of the south edge, the solver by the
lag table in the north half, and the clusterers at the pool's edges
(``doc/images/cfr_1228_units.png``). The pins keep their sides, layers and order,
and the bumps stand every 50 um.

The RTL changes cure the gaps of the budget table in the stages that exist
(section RTL freeze below). With them, placement at SS with scan flops, clock
gates, OCV and uncertainty in reads -0.2 ps (run 26), and the clusterers' loop
+65.8 ps at SS and +410.9 ps at FF, each the worse of the paths into and out of
its table. Unbounded, placement's timing repair had swapped cells to SLVT on
paths that met and left 39.4% SLVT cells in run 25, so the grade bounds the
leakage of a resized cell at four times that of the cell it replaces, from the
detailed placement on. Run 26 places at 30.6% SLVT cells (record
r25_grade_rtl, section SLVT share).

First full pass
~~~~~~~~~~~~~~~

Run 26 takes the frozen RTL from synthesis to GDS with sixteen scan chains
ordered by clock leaf, the clock tree, routing on M1 to M7 and the repair stage
on the routed database:

===================  ============  ============  =========  ==========
stage                setup WNS     setup TNS     hold, FF   SLVT share
===================  ============  ============  =========  ==========
detailed placement   -0.2 ps       -0.2 ps       n/a        30.6%
clock tree           -18.6 ps      -1,490 ps     +1.6 ps    n/a
global route         -15.2 ps      -1,193 ps     +9.3 ps    n/a
detailed route       -9.5 ps       -299 ps       +8.3 ps    n/a
routed repair        -8.0 ps       -72 ps        +8.3 ps    30.6%
===================  ============  ============  =========  ==========

The tree reaches its latest sink at 230.8 ps with 29.7 ps of skew at SS, with
the SRAM pins among the register arrivals, and the router leaves no violation.
Routed utilization is 64.1%, against 61.2% for ``cfr``.

The whole sign-off of that layout (run 27) reads -4.5 ps of setup at SS on seven
endpoints of the solver's complex products, +8.2 ps of hold at FF, and passes
every other check but coverage and mutants, whose clock-gating testbench fails
at this clock (record r27_head_signoff). Its clock tree check reads 242.6 ps at
the latest sink and 34.3 ps of skew at SS, the routed loop +55.2 ps at SS and
+401.7 ps at FF, and 30.6% of the cells are SLVT. On the RTL of commit 4ba378e
(run 28, record r28_mends) the grade's layout reads +6.8 ps of setup at SS and
+9.2 ps of hold at FF, with 33.5% SLVT cells, and passes every check but
coverage and mutants.

The grade draws 44.89 mW in the workload against 34.10 mW for ``cfr`` on the same
RTL, 1.32 times as much. The fixed SRAM power grows with the clock from 8.5 to
10.63 mW, the registers from 7.18 to 10.50 mW, the clock tree from 3.19 to
4.12 mW and the timing repair buffers from 1.68 to 2.83 mW. The die, floorplan and
bumps are ``cfr``'s, so the alignment at which ``cfr`` is signed off leaves
``u_dl1`` farthest from a VDD bump here too. It reads 1.97% on VDD, the most of the
five alignments run on the grade's layout (1.85%, 1.59%, 1.51% and 1.00% at the
others). All of these figures rest on the typical-only SRAM views and are
estimates.

RTL freeze
~~~~~~~~~~

The RTL of release 2.1 was frozen at commit 3c8cb6f. The grade's trial (run 24)
gave the reason for four changes after that freeze, each in the stages that
exist, and none moves a cycle that a port or register shows:

=======  ========================================================================
commit   change and the gap of run 24 that it cures
=======  ========================================================================
858b8f6  pool: tap products as recoded rows to a sum and a carry, whose addition
         joins the rounding stage; ranked start and free sort shortened; the next
         generator's turn found a cycle ahead (-97.4 ps)
91cea19  solver: step decodes registered a step ahead, forming B without its
         shift-round adders, the lag row sum as one three-input sum, the excess
         division rebalanced (-110.1 ps, all but the products)
dbe7543  predictors: Booth selects and job flags registered from the next phase,
         one adder tree for the engine, the rotation operand negated before its
         register (-110.3 ps)
829acdd  predictors: four exclusive Booth selects from two copies of the decode
         registers, for the engine's select fanout (-28.4 ps left by dbe7543)
=======  ========================================================================

The model, the cases of ``cfr`` and ``cfr_pool8`` and the benches are unchanged,
and every run of the three cells passes on the changed RTL. The first full pass
calls for no further RTL change for the grade: its last paths lie in the
solver's complex products and are within 8 ps, a gap for the flow. Commit
4ba378e then mends three faults that the three cells share, each shown by a
failing run of ``dsp_reset`` or ``realign``: the bridge's answer to a read met
by a ``dsp_rst_n`` fall, the bridge's error for a write launched just before it
sees a short reset, and the strobe at a realignment one cycle after phase 0.
The RTL of the three cells is frozen at commit 4ba378e. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
written in its commit.

Verification
------------

The Python model in ``model/`` is bit-exact to the RTL and is written from
this document. A floating-point path in the same model measures the peak
reduction and the EVM. The self-checking testbench drives only the ports and
reads its figures from the registers. Its twelve runs (``workload``,
``dsp_reset``, ``apb_reset``, ``strobe``, ``tables``, ``cadence``,
``fullscale``, ``clusters``, ``realign``, ``pass_two``, ``clear_datapath`` and
``clear_input``) are release 1.1's and pass on the RTL of release 2.0. At the
head, ``realign``, ``clusters`` and ``pass_two`` hold more segments, and the
same runs pass on both cells, each with cases generated for its pool size.
They print these lines, with the figures of ``cfr`` below and those of
``cfr_pool8`` in section Derivative ``cfr_pool8``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 32 26

   * - line
     - run
     - bound
     - measured
   * - ``FIGURE latency_cycles N``
     - every run
     - at most 640, the same for every beat
     - 631 in every run
   * - ``FIGURE pool_size N``
     - every run
     - 4 to 8, from ``CAP``
     - 4
   * - ``FIGURE solver_latency_cycles N``
     - every run
     - at most 40, from ``SOLVER_WORST`` (the requirement allows 96)
     - 33 to 36, and 35 in ``workload``
   * - ``FIGURE peak_interval_cycles X``
     - ``workload``
     - at most 64, and at most 256 when multiplied by the pool size
     - 64, or 256 with four generators

In its quiet segment the ``realign`` run reads 0 from ``SOLVER_WORST``,
because every cluster delivered before it is cut by a realignment before it is
solved. The segments after it book clusters again, so the run ends at 35 cycles
in ``cfr`` and 36 in ``cfr_pool8``. The solver's own bound of 40 cycles (section
Solver) therefore holds with 4 cycles to spare.

Sign-off's coverage check reads 99.2% of the RTL's lines and 98.0% of its
branches with the testbench alone, against 90%. Its mutant check catches 26 of
30 mutants over all modules and 18 of 20 in control logic with the testbench
alone, against 85% and 70%, and 29 of 30 and 20 of 20 with the clock gating
bench added (*Testbench*, section Clock gating bench). The survivors that no
port-level test can see, and the extra draws with other seeds, are given in
*Testbench*, sections Mutants that no test can catch and Mutants answered with
tests.

In release 2.1 the coverage and mutant figures of ``cfr`` are those of run 21
(99.4% of lines and 98.2% of branches with the testbench alone; 29 of 30 and
20 of 20 mutants with both benches, 26 and 18 with the testbench alone), as in
run 19. The two extra draws were worked out on the sources of run 19:
``--seed 2`` catches 28 of 30 and 19 of 20 and ``--seed 3`` 27 of 30 and 19 of
20 with both benches, and *Testbench* gives the reason for each survivor. They
were not run again on the release 2.1 RTL, which differs from run 19's only in
the release field.

The RTL's own assertions hold from any start. They skip the first four edges
after a reset, while ``rst_n`` still holds the synchronizer's start value, and
no checked event can occur that soon after a reset. From random starts, 119 of
400 ``workload`` seeds fired at least one of eleven assertions before that
change and none after it.

A four-state simulation from unknown SRAM contents finds no unknown control
output after reset, with the release 2.0 gates in. The equivalence checker
proved the placed netlist of run 3 equal to the RTL, from a reset of both
domains (run 4), and proves the placed netlist of every CI run. It also proved
the routed netlists of runs 8, 9 and 14, the last two with the spare cells and
run 14 with the 94 clock gates, and ``make signoff`` proves the routed netlist
of each cell: runs 21 and 22 in 83 s and 54 s, with the crossing copies and
the SRAM gates' delay buffers in. The router reports no violation. The whole
sign-off of run 14 passed all twelve runs of the testbench on the synthesized
and final netlists, timing on its own extraction in both modes at SS, TT and
FF, DRC and LVS, and every goal of release 2.0, and those of runs 21 and 22
passed the same for each cell of release 2.1 with its own goals.
