--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -24,12 +24,15 @@
   localparam int APB_LAST   = 6;
   localparam int APB_POOL   = 7;
   localparam int APB_WAIT   = 8;
+  localparam int APB_TIMED  = 9;
+  localparam int APB_PART   = 10;
+  localparam int APB_TOTAL  = 11;
 
   // Flag bit of a beat record
   localparam int BEAT_REALIGN = 0;
 
-  localparam int MAX_OPS            = 40000;
-  localparam int MAX_SAMPLES        = 16384;
+  localparam int MAX_OPS            = 120000;
+  localparam int MAX_SAMPLES        = 32768;
   localparam int MAX_ERRORS         = 5;
   localparam int PREADY_LIMIT       = 2000;
   localparam int BRIDGE_RESET_EDGES = 4;
@@ -133,6 +136,10 @@
   int    pclk_edges = 0;
   int    apb_wait = 0;
   int    apb_transfers = 0;
+  longint chain_sum = 0;
+  int    chain_reads = 0;
+  logic [11:0] chain_address = '0;
+  int    chain_latency = -1;
 
   function automatic int op_cycle(int index);
     return int'(ops[index][159:128]);
@@ -158,6 +165,19 @@
     return op_kind(index) == OP_APB || op_kind(index) == OP_APB_RESET;
   endfunction
 
+  function automatic string register_name(logic [11:0] address);
+    case (address)
+      12'h00C: return "SOLVER_WORST";
+      12'h040: return "CNT_PEAKS1";
+      12'h044: return "CNT_PEAKS2";
+      12'h048: return "CNT_DROPPED";
+      12'h04C: return "CNT_CADENCE";
+      12'h050: return "CNT_REALIGN";
+      12'h054: return "CNT_SAT";
+      default: return $sformatf("register 0x%03h", address);
+    endcase
+  endfunction
+
   task automatic fail(string message);
     $display("ERROR cycle %0d: %s", cycle, message);
     errors++;
@@ -178,8 +198,11 @@
   // Load the case
   initial begin
     string folder;
+    real   period_ns;
+    int    dsp_half_ps;
+    int    pclk_half_ps;
     void'($value$plusargs("test=%s", test_name));
-    folder = {"tests/cases/", test_name};
+    folder = {"build/eco1/src/tests/cases/", test_name};
     $readmemh({folder, "/ops.hex"}, ops);
     if (op_kind(0) != OP_HEADER) begin
       $display("BENCH FAIL %s: %s/ops.hex has no header", test_name, folder);
@@ -188,11 +211,24 @@
     op_count = op_cycle(0);
     sample_count = int'(op_arg(0));
     has_alternative = op_flags(0)[0];
-    case_pool_size = int'(op_data(0));
+    case_pool_size = int'(op_data(0)[31:0]);
     if (op_count >= MAX_OPS || sample_count > MAX_SAMPLES) begin
       $display("BENCH FAIL %s: case larger than the bench's arrays", test_name);
       $finish;
     end
+
+    // Refuse clocks other than those that timed accesses were planned for
+    dsp_half_ps = int'($floor(1.01725 * 500.0 + 0.5));
+    pclk_half_ps = int'($floor(8.0 * 500.0 + 0.5));
+    if ($value$plusargs("period_ns=%f", period_ns))
+      dsp_half_ps = int'($floor(period_ns * 500.0 + 0.5));
+    if ($value$plusargs("pclk_ns=%f", period_ns))
+      pclk_half_ps = int'($floor(period_ns * 500.0 + 0.5));
+    if (op_flags(0)[1] && (dsp_half_ps != int'(op_data(0)[47:32]) || pclk_half_ps != int'(op_data(0)[63:48]))) begin
+      $display("BENCH FAIL %s: dsp_clk and pclk half periods of %0d and %0d ps, the case was planned for %0d and %0d ps",
+               test_name, dsp_half_ps, pclk_half_ps, op_data(0)[47:32], op_data(0)[63:48]);
+      $finish;
+    end
     if (sample_count > 0)
       $readmemh({folder, "/expected.hex"}, expected);
     if (has_alternative)
@@ -316,6 +352,8 @@
       fail("the capability register was never read");
     if (solver_worst < 0)
       fail("SOLVER_WORST was never read");
+    if (chain_reads > 0)
+      fail($sformatf("the chain of reads on %s never reached its total", register_name(chain_address)));
     if (has_alternative)
       $display("cfr_tb: outputs followed the %s outcome", main_failed ? "second" : "first");
     // Stop here on an error, because $finish takes effect only at the end of the time step
@@ -458,9 +496,67 @@
       if (peaks_last_cycle < 0)
         peaks_last_cycle = op_cycle(index);
     end
+    if (flags[APB_PART] || flags[APB_TOTAL])
+      chain_step(index, flags);
     apb_transfers++;
   endtask
 
+  // Add one read to its chain
+  // The reads of a chain share out the events of a repeating stream between the clears. A clear
+  // that dropped the events of its own cycle leaves the sum short. SOLVER_WORST adds the reads
+  // that saw a delivery, which must all give the same latency.
+  task automatic chain_step(int index, logic [15:0] flags);
+    logic [11:0] address;
+    longint      value;
+    longint      low;
+    longint      high;
+    address = op_arg(index)[11:0];
+    low = longint'(op_data(index)[15:0]);
+    high = longint'(op_data(index)[31:16]);
+    value = longint'(apb_prdata);
+    if (chain_reads > 0 && address != chain_address)
+      fail($sformatf("read of %s (record %0d) inside the chain on %s", register_name(address), index,
+                     register_name(chain_address)));
+    chain_address = address;
+    if (flags[APB_SOLVER] && apb_prdata != 0) begin
+      if (chain_latency < 0)
+        chain_latency = int'(apb_prdata);
+      else if (int'(apb_prdata) != chain_latency)
+        fail($sformatf("SOLVER_WORST reads %0d (record %0d), earlier reads of the chain gave %0d", apb_prdata,
+                       index, chain_latency));
+      value = 1;
+    end
+    if (value < low || value > high)
+      fail($sformatf("%s reads %0d (record %0d, scheduled at cycle %0d), outside %0d to %0d",
+                     register_name(address), value, index, op_cycle(index), low, high));
+    chain_sum += value;
+    chain_reads++;
+    if (flags[APB_TOTAL]) begin
+      if (chain_sum != longint'(op_data(index)[63:32]))
+        fail($sformatf("the %0d reads of %s add up to %0d, the model gives %0d", chain_reads, register_name(address),
+                       chain_sum, op_data(index)[63:32]));
+      else
+        $display("cfr_tb: cycle %0d the %0d reads of %s add up to %0d", cycle, chain_reads, register_name(address),
+                 chain_sum);
+      chain_sum = 0;
+      chain_reads = 0;
+      chain_latency = -1;
+    end
+  endtask
+
+  // Fail a timed transfer that the previous one holds back
+  // A timed transfer must start at the first pclk edge of its cycle, because the case placed
+  // its clear or read in a known dsp_clk cycle from there.
+  task automatic check_timed(int completed);
+    int pending;
+    pending = completed + 1;
+    while (pending <= op_count && op_kind(pending) != OP_APB)
+      pending++;
+    if (pending <= op_count && op_flags(pending)[APB_TIMED] && op_cycle(pending) <= cycle)
+      fail($sformatf("timed APB record %0d for cycle %0d is held back until cycle %0d", pending, op_cycle(pending),
+                     cycle));
+  endtask
+
   always @(posedge pclk) begin
     // Check that pready stays low while the bridge is in reset
     // The bridge acts at each edge on presetn as sampled four edges earlier, and pready seen
@@ -500,6 +596,7 @@
       apb_wait++;
       if (apb_pready) begin
         apb_complete(apb_next);
+        check_timed(apb_next);
         apb_psel <= 1'b0;
         apb_penable <= 1'b0;
         apb_access = 1'b0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,21 +2,23 @@
 =========
 
 The self-checking testbench ``cfr_tb`` drives the block only at its ports and
-checks it against the reference model. Each run replays a case from
-``tests/cases/NAME/``: ``ops.hex`` holds the beats, strobes, resets and APB
-transfers on a cycle time line, and ``expected.hex`` holds every output beat
-with the cycle of the input beat that produced it. ``tests/gen_cases.py``
-writes the cases from the model, so you regenerate them after any change to a
-case, the model or ``POOL_SIZE``:
+checks it against the reference model. This is the testbench of release 1.1.
+The build applies the patches in ``eco/`` to a copy of ``rtl/``, ``model/``,
+``tb/`` and ``tests/`` in ``build/eco1/src/``, and each run replays a case from
+``build/eco1/src/tests/cases/NAME/``. There ``ops.hex`` holds the beats,
+strobes, resets and APB transfers on a cycle time line, and ``expected.hex``
+holds every output beat with the cycle of the input beat that produced it.
+The patched ``tests/gen_cases.py`` writes the cases from the patched model, so
+you regenerate them after any change to a case, the model or ``POOL_SIZE``:
 
 .. code-block:: sh
 
-   python3 tests/gen_cases.py              # every run, for four generators
-   python3 tests/gen_cases.py clusters     # one run
-   python3 tests/gen_cases.py --pool-size 8
+   python3 build/eco1/src/tests/gen_cases.py --out build/eco1/src/tests/cases
+   python3 build/eco1/src/tests/gen_cases.py --out build/eco1/src/tests/cases clear_input
+   python3 build/eco1/src/tests/gen_cases.py --out build/eco1/src/tests/cases --pool-size 8
 
-The runs are listed in ``design.json``, and sign-off builds and runs them in
-Verilator with ``signoff run signoff/cfr.toml --only lock,design,bench``.
+The runs are listed in ``eco/design.json``, and the release's own sign-off
+configuration builds and runs them in Verilator from the project root.
 
 Runs
 ----
@@ -87,6 +89,21 @@
        exact tie. The generator checks that a rounding offset of 1/256 of a
        12-bit step in any one part of pass two's interpolator changes the
        output.
+   * - ``clear_datapath``
+     - steady trains of peaks with NCO words of 3/64 of the composite rate, so
+       that peaks, corrections and solver deliveries repeat exactly. Each
+       train carries chains of clears and reads (section Clears that meet
+       events) on ``CNT_PEAKS1``, ``CNT_PEAKS2``, ``CNT_DROPPED``, ``CNT_SAT``
+       and ``SOLVER_WORST``
+   * - ``clear_input``
+     - ``CAP`` after power-up, after ``dsp_rst_n`` alone twice and after
+       ``presetn`` alone. Then a beat at every non-zero phase and none at
+       phase 0, so that every cycle is a cadence event, with a count that
+       reaches 0xFFFF and is cleared in the first cycle that holds it. Then
+       a realignment every 25 cycles with a chain on ``CNT_REALIGN``. Last,
+       steady beats in which ``CNT_CADENCE`` is read at 0x04E and cleared at
+       0x04D, each after beats dropped at a non-zero phase, so that both
+       byte offsets must reach the counter
 
 Checks
 ------
@@ -113,6 +130,223 @@
 error, or 1000 cycles after the end of its case, and with ``BENCH PASS``
 otherwise.
 
+Capability after reset
+----------------------
+
+``CAP`` must read 0x01200C04 (release 1, 32 kernel taps, 12 taps per phase and
+four generators) in every run. ``clear_input`` reads it in the first transfer
+that the bridge must serve after each reset ends:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - reset
+     - read
+   * - power-up
+     - ``presetn`` rises at cycle 20 and ``dsp_rst_n`` at cycle 120. The read
+       starts at the first ``pclk`` edge 5 ``pclk`` cycles or more after
+       ``dsp_rst_n`` is sampled high.
+   * - ``dsp_rst_n`` alone
+     - once in the first ``pclk`` cycle after it rises, where ``apb_pslverr``
+       with read data 0 is also accepted, and once at the first edge 5
+       ``pclk`` cycles or more after it rises
+   * - ``presetn`` alone
+     - started while ``presetn`` is low, so that it waits and is the first
+       transfer that the bridge serves
+
+Clears that meet events
+-----------------------
+
+A clearing write loads the events of its own cycle in release 1.1, and
+``SOLVER_WORST`` loads the latency delivered in its own cycle (0 if none). The
+interface leaves the bridge's wait states free, so no case can know in which
+``dsp_clk`` cycle a clear is performed. The cases place their clears and reads
+relative to each other instead.
+
+The testbench generates both clocks at fixed phases. ``dsp_clk`` has a half
+period of 509 ps from time 0 and ``pclk`` one of 4 ns from 251 ps, so both
+return to the same phase every 509 ``pclk`` cycles (4,000 ``dsp_clk`` cycles).
+A timed transfer starts at the first ``pclk`` edge of its scheduled cycle, and
+the run fails if the previous transfer holds it back. The generator places
+timed transfers so that their results do not change whether the bridge takes
+the request into ``dsp_clk`` from the first, second or third ``pclk`` edge after
+the setup edge, whatever the latency from an input to its event. It avoids
+``pclk`` edges that coincide with a ``dsp_clk`` edge. A case with timed
+transfers carries the half periods it was planned for, and the run fails at
+once with other clocks.
+
+The cases rely on two rules that the interface does not state. A read returns
+the count before the events of its own cycle, which with release 1.1 makes a
+read and a clear in the same cycle share the events between them. A read and
+a write that start at the same phase of the two clocks are performed in the
+same ``dsp_clk`` cycle.
+
+A chain is a run of clears and reads on one register while its events repeat
+with a period of P cycles. Its transfers take the same ``pclk`` edges in two
+spans of a whole number of clock repeats, clears and reads swapped in the
+second. Each read counts the events since the clear before it, and together
+the reads count every event of one span exactly once. The clears fall on every
+cycle of the period for each of the three launch edges, so one of them meets
+every event cycle. A clear that lost the events of its own cycle leaves the sum
+short. Each read must also lie within what its own interval can hold. For
+``SOLVER_WORST`` the reads that saw a delivery are counted instead, and they
+must all give the same latency.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 36 8 10 10
+
+   * - register
+     - events in one cycle of the period
+     - P
+     - reads
+     - total
+   * - ``CNT_PEAKS1``
+     - one booked peak
+     - 64
+     - 113
+     - 125
+   * - ``CNT_DROPPED``
+     - two dropped peaks
+     - 64
+     - 111
+     - 250
+   * - ``CNT_SAT``
+     - a sample saturated on both carriers, and 32 cycles later one
+       saturated on carrier 0
+     - 64
+     - 113
+     - 375
+   * - ``CNT_PEAKS1``
+     - two peaks booked together
+     - 128
+     - 227
+     - 250
+   * - ``SOLVER_WORST``
+     - the delivery of a two-peak cluster
+     - 128
+     - 227
+     - 125
+   * - ``CNT_PEAKS2``
+     - two peaks booked together
+     - 128
+     - 229
+     - 250
+   * - ``CNT_PEAKS2``
+     - one booked peak
+     - 64
+     - 113
+     - 125
+   * - ``CNT_DROPPED``
+     - one dropped peak
+     - 64
+     - 113
+     - 125
+   * - ``CNT_REALIGN``
+     - one realignment
+     - 25
+     - 55
+     - 160
+
+``CNT_CADENCE`` counts an event in every cycle of ``clear_input``'s stream, so
+the distance between two timed transfers gives each read exactly. The stream
+keeps 13 beats at phase 0, one for each cycle by which the clear that ends the
+count lies beyond 65,535 cycles from the clear that starts it. The count then
+reaches 0xFFFF in the cycle before that clear, which must load 1.
+
+Of all the counters only ``CNT_CADENCE`` can reach 0xFFFF in a short run, in
+65,535 cycles. With four generators the pool books at most one peak per 64
+cycles, so ``CNT_PEAKS1`` and ``CNT_PEAKS2`` need over 4 million cycles. A
+realignment needs four beats, so ``CNT_REALIGN`` takes at least 25 cycles a
+count and 1.6 million cycles in all. ``CNT_DROPPED`` and ``CNT_SAT`` gain a
+few counts per window at most and would need hundreds of thousands of cycles
+of sustained overload. Their clear after saturation is therefore not tested.
+
+Release 1.0 behaviour
+---------------------
+
+Each check above was seen to fail on a copy of the release 1.1 RTL with one
+part of release 1.0 put back by hand. The frozen RTL itself fails every run at
+its first ``CAP`` read, and ``clear_input`` at all four reads after resets.
+The accesses at byte offsets were seen to fail on a copy whose register decode
+answers ``apb_pslverr`` when ``apb_paddr[1:0]`` is not 0.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 36 16 48
+
+   * - copy
+     - run
+     - first error
+   * - frozen RTL
+     - every run
+     - ``CAP`` reads 0x00200c04, 0x01200c04 expected
+   * - frozen RTL with the release field added
+     - ``clear_datapath``
+     - the 113 reads of ``CNT_PEAKS1`` add up to 124, the model gives 125
+   * - frozen RTL with the release field added
+     - ``clear_input``
+     - ``CNT_CADENCE`` reads 0x4d, 0x4e expected
+   * - ``CNT_PEAKS1`` clear loses one event
+     - ``clear_datapath``
+     - the 113 reads of ``CNT_PEAKS1`` add up to 124, the model gives 125
+   * - ``CNT_PEAKS1`` clear loses two events
+     - ``clear_datapath``
+     - the 227 reads of ``CNT_PEAKS1`` add up to 248, the model gives 250
+   * - ``CNT_PEAKS2`` clear loses one event
+     - ``clear_datapath``
+     - the 113 reads of ``CNT_PEAKS2`` add up to 124, the model gives 125
+   * - ``CNT_PEAKS2`` clear loses two events
+     - ``clear_datapath``
+     - the 229 reads of ``CNT_PEAKS2`` add up to 246, the model gives 250
+   * - ``CNT_DROPPED`` clear loses one event
+     - ``clear_datapath``
+     - the 113 reads of ``CNT_DROPPED`` add up to 123, the model gives 125
+   * - ``CNT_DROPPED`` clear loses two events
+     - ``clear_datapath``
+     - the 111 reads of ``CNT_DROPPED`` add up to 246, the model gives 250
+   * - ``CNT_SAT`` clear loses one event
+     - ``clear_datapath``
+     - the 113 reads of ``CNT_SAT`` add up to 374, the model gives 375
+   * - ``CNT_SAT`` clear loses two events
+     - ``clear_datapath``
+     - the 113 reads of ``CNT_SAT`` add up to 371, the model gives 375
+   * - ``SOLVER_WORST`` clear loads 0
+     - ``clear_datapath``
+     - the 227 reads of ``SOLVER_WORST`` add up to 123, the model gives 125
+   * - ``SOLVER_WORST`` clear loads the solver's latency without a delivery
+     - ``clear_datapath``
+     - the 227 reads of ``SOLVER_WORST`` add up to 227, the model gives 125
+   * - ``CNT_CADENCE`` clear loads 0
+     - ``clear_input``
+     - ``CNT_CADENCE`` reads 0x4d, 0x4e expected
+   * - ``CNT_CADENCE`` clear loads 0 when the count is 0xFFFF
+     - ``clear_input``
+     - ``CNT_CADENCE`` reads 0x3e, 0x3f expected, after the clear at saturation
+   * - ``CNT_REALIGN`` clear loses its event
+     - ``clear_input``
+     - the 55 reads of ``CNT_REALIGN`` add up to 158, the model gives 160
+   * - ``CAP`` release field 0
+     - ``clear_input``, ``workload``
+     - ``CAP`` reads 0x00200c04, 0x01200c04 expected
+   * - ``CAP`` release field 0 until the first beat
+     - ``clear_input``, ``workload``
+     - ``CAP`` reads 0x00200c04 in all four reads after resets
+   * - register decode refuses byte offsets
+     - ``clear_input``
+     - the read at 0x04E ends with ``apb_pslverr`` and data 0, data 1
+       expected
+
+The bench's own checks fail on cases changed by hand. A timed read moved to 30
+cycles after the clear before it is reported as held back. A chain read with
+bounds it cannot meet, a chain without its total and a chain read of another
+register each end the run with their own error, and so does a run with a
+``dsp_clk`` half period of 500 ps instead of 509 ps. The generator refuses a
+train with one window changed (the events do not repeat), cadence reads whose
+distance depends on the launch edge, the saturating clear one ``pclk`` edge
+late and a chain whose gaps are too wide to clear every cycle of its period.
+
 Four-state check
 ----------------
 
@@ -146,7 +380,11 @@
 The mutants below survive the sign-off mutant check. The reasons come from the
 RTL. For each mutant the ten runs were also simulated on a copy of the frozen
 RTL with the change made by hand, and every run passed. None of them has a
-formal proof.
+formal proof. On the RTL of release 1.1 with all twelve runs, the check catches
+28 of 30 mutants over all modules and 18 of 20 in control logic, and the same
+four survive. Two further draws (``--seed 2`` and ``--seed 3``) left 6 and 9
+survivors, the second at 80% of its 30 mutants. None of them lies in the logic
+that release 1.1 changes, and their reasons have not been worked out.
 
 .. list-table::
    :header-rows: 1
