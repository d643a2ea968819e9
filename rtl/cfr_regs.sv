// Register file and table access

module cfr_regs
  import cfr_pkg::*;
#(
  parameter int POOL_SIZE = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bus_req,
  // Bits 1:0 select a byte and are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      bus_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             bus_write,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,
  output logic             bus_slverr,

  input  logic             strobe_accept,
  input  logic             locked,
  input  logic             mark_busy,
  input  logic             clus1_enabled,
  input  logic             clus1_empty,
  input  logic             clus2_enabled,
  input  logic             clus2_empty,
  input  logic             pool_busy,
  input  logic             solver_busy,

  input  logic             cadence_event,
  input  logic             realign_event,
  input  logic [2:0]       peaks1_add,
  input  logic [2:0]       peaks2_add,
  input  logic [2:0]       dropped_add,
  input  logic [1:0]       sat1_add,
  input  logic [1:0]       sat2_add,
  input  logic             solve_done,
  input  logic [7:0]       solve_cycles,

  output logic             enable,
  output logic [15:0]      threshold1,
  output logic [15:0]      threshold2,
  output logic [13:0]      lambda,
  output logic [1:0][23:0] freq,
  output logic [1:0][23:0] offset,
  output logic [1:0][15:0] share,

  input  logic             krn_ce,
  input  logic [7:0]       krn_addr,
  input  logic             lag_ce,
  input  logic [5:0]       lag_addr,
  input  logic [31:0]      krn0_rdata,
  input  logic [31:0]      krn1_rdata,
  input  logic [27:0]      lag_rdata,
  output logic             krn0_ram_ce,
  output logic             krn0_ram_we,
  output logic [7:0]       krn0_ram_addr,
  output logic [31:0]      krn0_ram_wdata,
  output logic             krn1_ram_ce,
  output logic             krn1_ram_we,
  output logic [7:0]       krn1_ram_addr,
  output logic [31:0]      krn1_ram_wdata,
  output logic             lag_ram_ce,
  output logic             lag_ram_we,
  output logic [5:0]       lag_ram_addr,
  output logic [27:0]      lag_ram_wdata
);

  // Release number in CAP
  localparam logic [7:0] RELEASE = 8'h03;

  // Decode the word address, the byte offset is ignored
  logic [11:2] word;
  logic hit_cap;
  logic hit_ctrl;
  logic hit_status;
  logic hit_worst;
  logic hit_thresh1;
  logic hit_thresh2;
  logic hit_lambda;
  logic hit_freq0;
  logic hit_freq1;
  logic hit_offset0;
  logic hit_offset1;
  logic hit_share0;
  logic hit_share1;
  logic hit_peaks1;
  logic hit_peaks2;
  logic hit_dropped;
  logic hit_cadence;
  logic hit_realign;
  logic hit_sat;
  logic hit_lag;
  logic hit_kernel0;
  logic hit_kernel1;
  logic hit_register;
  logic hit_table;

  assign word = bus_addr[11:2];
  assign hit_cap = (word == ADDR_CAP[11:2]);
  assign hit_ctrl = (word == ADDR_CTRL[11:2]);
  assign hit_status = (word == ADDR_STATUS[11:2]);
  assign hit_worst = (word == ADDR_SOLVER_WORST[11:2]);
  assign hit_thresh1 = (word == ADDR_THRESH1[11:2]);
  assign hit_thresh2 = (word == ADDR_THRESH2[11:2]);
  assign hit_lambda = (word == ADDR_LAMBDA[11:2]);
  assign hit_freq0 = (word == ADDR_FREQ0[11:2]);
  assign hit_freq1 = (word == ADDR_FREQ1[11:2]);
  assign hit_offset0 = (word == ADDR_OFFSET0[11:2]);
  assign hit_offset1 = (word == ADDR_OFFSET1[11:2]);
  assign hit_share0 = (word == ADDR_SHARE0[11:2]);
  assign hit_share1 = (word == ADDR_SHARE1[11:2]);
  assign hit_peaks1 = (word == ADDR_CNT_PEAKS1[11:2]);
  assign hit_peaks2 = (word == ADDR_CNT_PEAKS2[11:2]);
  assign hit_dropped = (word == ADDR_CNT_DROPPED[11:2]);
  assign hit_cadence = (word == ADDR_CNT_CADENCE[11:2]);
  assign hit_realign = (word == ADDR_CNT_REALIGN[11:2]);
  assign hit_sat = (word == ADDR_CNT_SAT[11:2]);
  assign hit_lag = (bus_addr[11:8] == PAGE_LAG);
  assign hit_kernel0 = (bus_addr[11:10] == BANK_KERNEL0);
  assign hit_kernel1 = (bus_addr[11:10] == BANK_KERNEL1);
  assign hit_table = hit_lag || hit_kernel0 || hit_kernel1;
  assign hit_register = hit_cap || hit_ctrl || hit_status || hit_worst || hit_thresh1 || hit_thresh2
                        || hit_lambda || hit_freq0 || hit_freq1 || hit_offset0 || hit_offset1
                        || hit_share0 || hit_share1 || hit_peaks1 || hit_peaks2 || hit_dropped
                        || hit_cadence || hit_realign || hit_sat;

  logic register_write;
  logic staged_write;

  assign register_write = bus_req && bus_write && hit_register;
  assign staged_write = register_write && (hit_ctrl || hit_thresh1 || hit_thresh2 || hit_lambda
                        || hit_freq0 || hit_freq1 || hit_offset0 || hit_offset1 || hit_share0 || hit_share1);

  // Staged settings
  logic             staged_clk;
  logic             staged_enable;
  logic [15:0]      staged_threshold1;
  logic [15:0]      staged_threshold2;
  logic [13:0]      staged_lambda;
  logic [1:0][23:0] staged_freq;
  logic [1:0][23:0] staged_offset;
  logic [1:0][15:0] staged_share;

  cfr_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      staged_enable <= 1'b0;
      staged_threshold1 <= '0;
      staged_threshold2 <= '0;
      staged_lambda <= '0;
      staged_freq <= '0;
      staged_offset <= '0;
      staged_share <= '0;
    end else if (staged_write) begin
      if (hit_ctrl) begin
        staged_enable <= bus_wdata[0];
      end
      if (hit_thresh1) begin
        staged_threshold1 <= bus_wdata[15:0];
      end
      if (hit_thresh2) begin
        staged_threshold2 <= bus_wdata[15:0];
      end
      if (hit_lambda) begin
        staged_lambda <= bus_wdata[13:0];
      end
      if (hit_freq0) begin
        staged_freq[0] <= bus_wdata[23:0];
      end
      if (hit_freq1) begin
        staged_freq[1] <= bus_wdata[23:0];
      end
      if (hit_offset0) begin
        staged_offset[0] <= bus_wdata[23:0];
      end
      if (hit_offset1) begin
        staged_offset[1] <= bus_wdata[23:0];
      end
      if (hit_share0) begin
        staged_share[0] <= bus_wdata[15:0];
      end
      if (hit_share1) begin
        staged_share[1] <= bus_wdata[15:0];
      end
    end
  end

  // Staged values after this cycle's write, for a strobe in the same cycle
  logic             next_enable;
  logic [15:0]      next_threshold1;
  logic [15:0]      next_threshold2;
  logic [13:0]      next_lambda;
  logic [1:0][23:0] next_freq;
  logic [1:0][23:0] next_offset;
  logic [1:0][15:0] next_share;

  assign next_enable = (staged_write && hit_ctrl) ? bus_wdata[0] : staged_enable;
  assign next_threshold1 = (staged_write && hit_thresh1) ? bus_wdata[15:0] : staged_threshold1;
  assign next_threshold2 = (staged_write && hit_thresh2) ? bus_wdata[15:0] : staged_threshold2;
  assign next_lambda = (staged_write && hit_lambda) ? bus_wdata[13:0] : staged_lambda;
  assign next_freq[0] = (staged_write && hit_freq0) ? bus_wdata[23:0] : staged_freq[0];
  assign next_freq[1] = (staged_write && hit_freq1) ? bus_wdata[23:0] : staged_freq[1];
  assign next_offset[0] = (staged_write && hit_offset0) ? bus_wdata[23:0] : staged_offset[0];
  assign next_offset[1] = (staged_write && hit_offset1) ? bus_wdata[23:0] : staged_offset[1];
  assign next_share[0] = (staged_write && hit_share0) ? bus_wdata[15:0] : staged_share[0];
  assign next_share[1] = (staged_write && hit_share1) ? bus_wdata[15:0] : staged_share[1];

  // Committed settings that every strobe copies
  logic fast_clk;

  cfr_clock_gate u_fast_gate (
    .clk         (clk),
    .enable      (strobe_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fast_clk)
  );

  always_ff @(posedge fast_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold1 <= '0;
      threshold2 <= '0;
      lambda <= '0;
    end else if (strobe_accept) begin
      enable <= next_enable;
      threshold1 <= next_threshold1;
      threshold2 <= next_threshold2;
      lambda <= next_lambda;
    end
  end

  // Committed settings that change only while CFR is off
  logic slow_load;
  logic slow_clk;

  assign slow_load = strobe_accept && !enable;

  cfr_clock_gate u_slow_gate (
    .clk         (clk),
    .enable      (slow_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slow_clk)
  );

  always_ff @(posedge slow_clk) begin
    if (!rst_n) begin
      freq <= '0;
      offset <= '0;
      share <= '0;
    end else if (slow_load) begin
      freq <= next_freq;
      offset <= next_offset;
      share <= next_share;
    end
  end

  // Event counters, saturating, a clearing write loads the cycle's own events
  logic [15:0] count_peaks1;
  logic [15:0] count_peaks2;
  logic [15:0] count_dropped;
  logic [15:0] count_cadence;
  logic [15:0] count_realign;
  logic [15:0] count_sat;
  logic [2:0]  sat_sum;

  assign sat_sum = 3'(sat1_add[0]) + 3'(sat1_add[1]) + 3'(sat2_add[0]) + 3'(sat2_add[1]);

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [2:0] amount);
    logic [16:0] sum;
    sum = 17'(count) + 17'(amount);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_peaks1 <= '0;
      count_peaks2 <= '0;
      count_dropped <= '0;
      count_cadence <= '0;
      count_realign <= '0;
      count_sat <= '0;
    end else begin
      count_peaks1 <= (register_write && hit_peaks1) ? 16'(peaks1_add) : saturating_add(count_peaks1, peaks1_add);
      count_peaks2 <= (register_write && hit_peaks2) ? 16'(peaks2_add) : saturating_add(count_peaks2, peaks2_add);
      count_dropped <= (register_write && hit_dropped) ? 16'(dropped_add) : saturating_add(count_dropped, dropped_add);
      count_cadence <= (register_write && hit_cadence) ? 16'(cadence_event) : saturating_add(count_cadence, 3'(cadence_event));
      count_realign <= (register_write && hit_realign) ? 16'(realign_event) : saturating_add(count_realign, 3'(realign_event));
      count_sat <= (register_write && hit_sat) ? 16'(sat_sum) : saturating_add(count_sat, sat_sum);
    end
  end

  // Worst solver latency
  logic [7:0] solver_worst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_worst <= '0;
    end else if (register_write && hit_worst) begin
      solver_worst <= solve_done ? solve_cycles : 8'd0;
    end else if (solve_done && solve_cycles > solver_worst) begin
      solver_worst <= solve_cycles;
    end
  end

  // Status
  logic idle;

  assign idle = !clus1_enabled && clus1_empty && !clus2_enabled && clus2_empty && !pool_busy && !solver_busy;

  // Register read data
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (hit_cap) begin
      register_value[3:0] = 4'(POOL_SIZE);
      register_value[15:8] = 8'(cfr_tables_pkg::TAPS_PER_PHASE);
      register_value[23:16] = 8'(KERNEL_TAPS);
      register_value[31:24] = RELEASE;
    end
    if (hit_ctrl) begin
      register_value[0] = staged_enable;
    end
    if (hit_status) begin
      register_value[2:0] = {mark_busy, locked, idle};
    end
    if (hit_worst) begin
      register_value[7:0] = solver_worst;
    end
    if (hit_thresh1) begin
      register_value[15:0] = staged_threshold1;
    end
    if (hit_thresh2) begin
      register_value[15:0] = staged_threshold2;
    end
    if (hit_lambda) begin
      register_value[13:0] = staged_lambda;
    end
    if (hit_freq0) begin
      register_value[23:0] = staged_freq[0];
    end
    if (hit_freq1) begin
      register_value[23:0] = staged_freq[1];
    end
    if (hit_offset0) begin
      register_value[23:0] = staged_offset[0];
    end
    if (hit_offset1) begin
      register_value[23:0] = staged_offset[1];
    end
    if (hit_share0) begin
      register_value[15:0] = staged_share[0];
    end
    if (hit_share1) begin
      register_value[15:0] = staged_share[1];
    end
    if (hit_peaks1) begin
      register_value[15:0] = count_peaks1;
    end
    if (hit_peaks2) begin
      register_value[15:0] = count_peaks2;
    end
    if (hit_dropped) begin
      register_value[15:0] = count_dropped;
    end
    if (hit_cadence) begin
      register_value[15:0] = count_cadence;
    end
    if (hit_realign) begin
      register_value[15:0] = count_realign;
    end
    if (hit_sat) begin
      register_value[15:0] = count_sat;
    end
  end

  // Table access, granted only while idle
  logic table_access;
  logic access_lag;
  logic access_kernel0;
  logic access_kernel1;

  assign table_access = bus_req && hit_table && idle;
  assign access_lag = table_access && hit_lag;
  assign access_kernel0 = table_access && hit_kernel0;
  assign access_kernel1 = table_access && hit_kernel1;

  assign krn0_ram_ce = access_kernel0 || krn_ce;
  assign krn0_ram_we = access_kernel0 && bus_write;
  assign krn0_ram_addr = access_kernel0 ? bus_addr[9:2] : krn_addr;
  assign krn0_ram_wdata = bus_wdata;

  assign krn1_ram_ce = access_kernel1 || krn_ce;
  assign krn1_ram_we = access_kernel1 && bus_write;
  assign krn1_ram_addr = access_kernel1 ? bus_addr[9:2] : krn_addr;
  assign krn1_ram_wdata = bus_wdata;

  assign lag_ram_ce = access_lag || lag_ce;
  assign lag_ram_we = access_lag && bus_write;
  assign lag_ram_addr = access_lag ? bus_addr[7:2] : lag_addr;
  assign lag_ram_wdata = bus_wdata[27:0];

  // Answer the bus, a table read one cycle later with the SRAM word
  logic       table_read;
  logic [1:0] table_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= table_access && !bus_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access) begin
      table_select <= {hit_kernel1, hit_kernel0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      bus_rdata <= '0;
      bus_slverr <= 1'b0;
    end else if (table_read) begin
      bus_ack <= 1'b1;
      bus_slverr <= 1'b0;
      case (table_select)
        2'b01: bus_rdata <= krn0_rdata;
        2'b10: bus_rdata <= krn1_rdata;
        default: bus_rdata <= {4'd0, lag_rdata};
      endcase
    end else if (bus_req && !(table_access && !bus_write)) begin
      bus_ack <= 1'b1;
      bus_slverr <= !(hit_register || table_access);
      bus_rdata <= (hit_register && !bus_write) ? register_value : 32'd0;
    end else begin
      bus_ack <= 1'b0;
      bus_slverr <= 1'b0;
      bus_rdata <= '0;
    end
  end

  // The pool and the solver leave the tables alone while idle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(table_access && (krn_ce || lag_ce)))
    else $error("table access collides with a pool or solver read");

endmodule
