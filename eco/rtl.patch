--- a/rtl/cfr_regs.sv
+++ b/rtl/cfr_regs.sv
@@ -69,6 +69,9 @@
   output logic [27:0]      lag_ram_wdata
 );
 
+  // Release number in CAP
+  localparam logic [7:0] RELEASE = 8'h01;
+
   // Decode the word address, the byte offset is ignored
   logic [11:2] word;
   logic hit_cap;
@@ -261,7 +264,7 @@
     end
   end
 
-  // Event counters, saturating, a clearing write wins
+  // Event counters, saturating, a clearing write loads the cycle's own events
   logic [15:0] count_peaks1;
   logic [15:0] count_peaks2;
   logic [15:0] count_dropped;
@@ -287,12 +290,12 @@
       count_realign <= '0;
       count_sat <= '0;
     end else begin
-      count_peaks1 <= (register_write && hit_peaks1) ? 16'd0 : saturating_add(count_peaks1, peaks1_add);
-      count_peaks2 <= (register_write && hit_peaks2) ? 16'd0 : saturating_add(count_peaks2, peaks2_add);
-      count_dropped <= (register_write && hit_dropped) ? 16'd0 : saturating_add(count_dropped, dropped_add);
-      count_cadence <= (register_write && hit_cadence) ? 16'd0 : saturating_add(count_cadence, 3'(cadence_event));
-      count_realign <= (register_write && hit_realign) ? 16'd0 : saturating_add(count_realign, 3'(realign_event));
-      count_sat <= (register_write && hit_sat) ? 16'd0 : saturating_add(count_sat, sat_sum);
+      count_peaks1 <= (register_write && hit_peaks1) ? 16'(peaks1_add) : saturating_add(count_peaks1, peaks1_add);
+      count_peaks2 <= (register_write && hit_peaks2) ? 16'(peaks2_add) : saturating_add(count_peaks2, peaks2_add);
+      count_dropped <= (register_write && hit_dropped) ? 16'(dropped_add) : saturating_add(count_dropped, dropped_add);
+      count_cadence <= (register_write && hit_cadence) ? 16'(cadence_event) : saturating_add(count_cadence, 3'(cadence_event));
+      count_realign <= (register_write && hit_realign) ? 16'(realign_event) : saturating_add(count_realign, 3'(realign_event));
+      count_sat <= (register_write && hit_sat) ? 16'(sat_sum) : saturating_add(count_sat, sat_sum);
     end
   end
 
@@ -300,8 +303,10 @@
   logic [7:0] solver_worst;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || (register_write && hit_worst)) begin
+    if (!rst_n) begin
       solver_worst <= '0;
+    end else if (register_write && hit_worst) begin
+      solver_worst <= solve_done ? solve_cycles : 8'd0;
     end else if (solve_done && solve_cycles > solver_worst) begin
       solver_worst <= solve_cycles;
     end
@@ -321,6 +326,7 @@
       register_value[3:0] = 4'(POOL_SIZE);
       register_value[15:8] = 8'(cfr_tables_pkg::TAPS_PER_PHASE);
       register_value[23:16] = 8'(KERNEL_TAPS);
+      register_value[31:24] = RELEASE;
     end
     if (hit_ctrl) begin
       register_value[0] = staged_enable;
