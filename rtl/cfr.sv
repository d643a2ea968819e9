// Greenstone-CFR top

module cfr
  import cfr_pkg::*;
#(
  parameter int POOL_SIZE = 4
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        slot_strobe,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  // Read only once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Reset of the dsp_clk domain
  logic rst_n;

  cfr_reset_sync u_reset_sync (
    .clk        (dsp_clk),
    .reset_in_n (dsp_rst_n),
    .rst_n      (rst_n)
  );

  // Input stage
  logic [2:0]  ph;
  logic        locked;
  logic [15:0] slot;
  logic        smp_tick;
  logic [63:0] smp_data;
  logic        smp_mark;
  logic        flush;
  logic        strobe_accept;
  logic        mark_busy;
  logic        cadence_event;
  logic        realign_event;

  cfr_input u_input (
    .clk           (dsp_clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .slot_strobe   (slot_strobe),
    .ph            (ph),
    .locked        (locked),
    .slot          (slot),
    .smp_tick      (smp_tick),
    .smp_data      (smp_data),
    .smp_mark      (smp_mark),
    .flush         (flush),
    .strobe_accept (strobe_accept),
    .mark_busy     (mark_busy),
    .cadence_event (cadence_event),
    .realign_event (realign_event)
  );

  // Committed settings
  logic             enable;
  logic [15:0]      threshold1;
  logic [15:0]      threshold2;
  logic [13:0]      lambda;
  logic [1:0][23:0] freq;
  logic [1:0][23:0] offset;
  logic [1:0][15:0] share;

  // Pass 1 prediction and clustering
  logic                    c1_valid;
  logic [15:0]             c1_index;
  logic [15:0]             c1_mag;
  logic signed [12:0]      c1_re;
  logic signed [12:0]      c1_im;
  logic [1:0][9:0]         c1_th;
  logic                    c1_mark;

  cfr_predictor #(.PASS(1)) u_pred1 (
    .clk     (dsp_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .flush   (flush),
    .x_tick  (smp_tick),
    .x_data  (smp_data),
    .x_mark  (smp_mark),
    .freq    (freq),
    .offset  (offset),
    .c_valid (c1_valid),
    .c_index (c1_index),
    .c_mag   (c1_mag),
    .c_re    (c1_re),
    .c_im    (c1_im),
    .c_th    (c1_th),
    .c_mark  (c1_mark)
  );

  logic                    cl1_valid;
  logic [3:0]              cl1_entry_valid;
  logic [3:0][15:0]        cl1_mag;
  logic signed [3:0][12:0] cl1_re;
  logic signed [3:0][12:0] cl1_im;
  logic [3:0][15:0]        cl1_index;
  logic [3:0][1:0][9:0]    cl1_th;
  logic [3:0]              cl1_late;
  logic [15:0]             cl1_threshold_early;
  logic [15:0]             cl1_threshold_late;
  logic [13:0]             cl1_lambda;
  logic                    clus1_enabled;
  logic                    clus1_empty;

  cfr_clusterer #(.WINDOW_OFFSET(WINDOW_OFFSET1)) u_clus1 (
    .clk            (dsp_clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .c_valid        (c1_valid),
    .c_index        (c1_index),
    .c_mag          (c1_mag),
    .c_re           (c1_re),
    .c_im           (c1_im),
    .c_th           (c1_th),
    .c_mark         (c1_mark),
    .set_enable     (enable),
    .set_threshold  (threshold1),
    .set_lambda     (lambda),
    .cl_valid       (cl1_valid),
    .cl_entry_valid (cl1_entry_valid),
    .cl_mag         (cl1_mag),
    .cl_re          (cl1_re),
    .cl_im          (cl1_im),
    .cl_index       (cl1_index),
    .cl_th          (cl1_th),
    .cl_late        (cl1_late),
    .cl_threshold_early (cl1_threshold_early),
    .cl_threshold_late  (cl1_threshold_late),
    .cl_lambda      (cl1_lambda),
    .enabled        (clus1_enabled),
    .empty          (clus1_empty)
  );

  // Pass 1 delay line
  logic signed [1:0][20:0] corr1_re;
  logic signed [1:0][20:0] corr1_im;
  logic                    pass1_tick;
  logic [63:0]             pass1_data;
  logic                    pass1_ok;
  logic                    pass1_mark;
  logic [1:0]              sat1_add;
  logic                    pass1_sample;

  cfr_delay_line #(.DELAY(DELAY1)) u_dl1 (
    .clk      (dsp_clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .scan_en  (scan_en),
    .slot     (slot),
    .ph       (ph),
    .wr_tick  (smp_tick),
    .wr_data  (smp_data),
    .wr_mark  (smp_mark),
    .corr_re  (corr1_re),
    .corr_im  (corr1_im),
    .out_tick (pass1_tick),
    .out_data (pass1_data),
    .out_ok   (pass1_ok),
    .out_mark (pass1_mark),
    .sat_add  (sat1_add)
  );

  // Only samples that exist go on to pass 2.
  assign pass1_sample = pass1_tick && pass1_ok;

  // Pass 2 prediction and clustering
  logic                    c2_valid;
  logic [15:0]             c2_index;
  logic [15:0]             c2_mag;
  logic signed [12:0]      c2_re;
  logic signed [12:0]      c2_im;
  logic [1:0][9:0]         c2_th;
  logic                    c2_mark;

  cfr_predictor #(.PASS(2)) u_pred2 (
    .clk     (dsp_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .flush   (flush),
    .x_tick  (pass1_sample),
    .x_data  (pass1_data),
    .x_mark  (pass1_mark),
    .freq    (freq),
    .offset  (offset),
    .c_valid (c2_valid),
    .c_index (c2_index),
    .c_mag   (c2_mag),
    .c_re    (c2_re),
    .c_im    (c2_im),
    .c_th    (c2_th),
    .c_mark  (c2_mark)
  );

  logic                    cl2_valid;
  logic [3:0]              cl2_entry_valid;
  logic [3:0][15:0]        cl2_mag;
  logic signed [3:0][12:0] cl2_re;
  logic signed [3:0][12:0] cl2_im;
  logic [3:0][15:0]        cl2_index;
  logic [3:0][1:0][9:0]    cl2_th;
  logic [3:0]              cl2_late;
  logic [15:0]             cl2_threshold_early;
  logic [15:0]             cl2_threshold_late;
  logic [13:0]             cl2_lambda;
  logic                    clus2_enabled;
  logic                    clus2_empty;

  cfr_clusterer #(.WINDOW_OFFSET(WINDOW_OFFSET2)) u_clus2 (
    .clk            (dsp_clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .c_valid        (c2_valid),
    .c_index        (c2_index),
    .c_mag          (c2_mag),
    .c_re           (c2_re),
    .c_im           (c2_im),
    .c_th           (c2_th),
    .c_mark         (c2_mark),
    .set_enable     (enable),
    .set_threshold  (threshold2),
    .set_lambda     (lambda),
    .cl_valid       (cl2_valid),
    .cl_entry_valid (cl2_entry_valid),
    .cl_mag         (cl2_mag),
    .cl_re          (cl2_re),
    .cl_im          (cl2_im),
    .cl_index       (cl2_index),
    .cl_th          (cl2_th),
    .cl_late        (cl2_late),
    .cl_threshold_early (cl2_threshold_early),
    .cl_threshold_late  (cl2_threshold_late),
    .cl_lambda      (cl2_lambda),
    .enabled        (clus2_enabled),
    .empty          (clus2_empty)
  );

  // Pass 2 delay line
  logic signed [1:0][20:0] corr2_re;
  logic signed [1:0][20:0] corr2_im;
  logic                    pass2_tick;
  logic [63:0]             pass2_data;
  logic                    pass2_ok;
  logic [1:0]              sat2_add;

  cfr_delay_line #(.DELAY(DELAY2), .INPUT_OFFSET(SLOT_OFFSET1)) u_dl2 (
    .clk      (dsp_clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .scan_en  (scan_en),
    .slot     (slot),
    .ph       (ph),
    .wr_tick  (pass1_sample),
    .wr_data  (pass1_data),
    .wr_mark  (pass1_mark),
    .corr_re  (corr2_re),
    .corr_im  (corr2_im),
    .out_tick (pass2_tick),
    .out_data (pass2_data),
    .out_ok   (pass2_ok),
    .out_mark (),
    .sat_add  (sat2_add)
  );

  // Booking, pulses and kernel reads
  logic                    bk_valid;
  logic [2:0]              bk_count;
  logic                    bk_pass;
  logic [3:0]              bk_age;
  logic [3:0][15:0]        bk_threshold;
  logic [13:0]             bk_lambda;
  logic [3:0][15:0]        bk_mag;
  logic signed [3:0][12:0] bk_re;
  logic signed [3:0][12:0] bk_im;
  logic [3:0][15:0]        bk_index;
  logic [3:0][1:0][9:0]    bk_th;
  logic [3:0][2:0]         bk_gen;
  logic                    w_valid;
  logic [2:0]              w_gen;
  logic signed [1:0][17:0] w_re;
  logic signed [1:0][17:0] w_im;
  logic                    krn_ce;
  logic [7:0]              krn_addr;
  logic [1:0][31:0]        krn_rdata;
  logic                    pool_busy;
  logic [2:0]              peaks1_add;
  logic [2:0]              peaks2_add;
  logic [2:0]              dropped_add;

  cfr_pool #(.POOL_SIZE(POOL_SIZE)) u_pool (
    .clk             (dsp_clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .scan_en         (scan_en),
    .slot            (slot),
    .ph              (ph),
    .cl1_valid       (cl1_valid),
    .cl1_entry_valid (cl1_entry_valid),
    .cl1_mag         (cl1_mag),
    .cl1_re          (cl1_re),
    .cl1_im          (cl1_im),
    .cl1_index       (cl1_index),
    .cl1_th          (cl1_th),
    .cl1_late        (cl1_late),
    .cl1_threshold_early (cl1_threshold_early),
    .cl1_threshold_late  (cl1_threshold_late),
    .cl1_lambda      (cl1_lambda),
    .cl2_valid       (cl2_valid),
    .cl2_entry_valid (cl2_entry_valid),
    .cl2_mag         (cl2_mag),
    .cl2_re          (cl2_re),
    .cl2_im          (cl2_im),
    .cl2_index       (cl2_index),
    .cl2_th          (cl2_th),
    .cl2_late        (cl2_late),
    .cl2_threshold_early (cl2_threshold_early),
    .cl2_threshold_late  (cl2_threshold_late),
    .cl2_lambda      (cl2_lambda),
    .w_valid         (w_valid),
    .w_gen           (w_gen),
    .w_re            (w_re),
    .w_im            (w_im),
    .krn_rdata       (krn_rdata),
    .bk_valid        (bk_valid),
    .bk_count        (bk_count),
    .bk_pass         (bk_pass),
    .bk_age          (bk_age),
    .bk_threshold    (bk_threshold),
    .bk_lambda       (bk_lambda),
    .bk_mag          (bk_mag),
    .bk_re           (bk_re),
    .bk_im           (bk_im),
    .bk_index        (bk_index),
    .bk_th           (bk_th),
    .bk_gen          (bk_gen),
    .krn_ce          (krn_ce),
    .krn_addr        (krn_addr),
    .corr1_re        (corr1_re),
    .corr1_im        (corr1_im),
    .corr2_re        (corr2_re),
    .corr2_im        (corr2_im),
    .busy            (pool_busy),
    .peaks1_add      (peaks1_add),
    .peaks2_add      (peaks2_add),
    .dropped_add     (dropped_add)
  );

  // Cluster solver
  logic        lag_ce;
  logic [5:0]  lag_addr;
  logic [27:0] lag_rdata;
  logic        solver_busy;
  logic        solve_done;
  logic [7:0]  solve_cycles;

  cfr_solver u_solver (
    .clk          (dsp_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .scan_en      (scan_en),
    .bk_valid     (bk_valid),
    .bk_count     (bk_count),
    .bk_pass      (bk_pass),
    .bk_age       (bk_age),
    .bk_threshold (bk_threshold),
    .bk_lambda    (bk_lambda),
    .bk_mag       (bk_mag),
    .bk_re        (bk_re),
    .bk_im        (bk_im),
    .bk_index     (bk_index),
    .bk_th        (bk_th),
    .bk_gen       (bk_gen),
    .share        (share),
    .lag_ce       (lag_ce),
    .lag_addr     (lag_addr),
    .lag_rdata    (lag_rdata),
    .w_valid      (w_valid),
    .w_gen        (w_gen),
    .w_re         (w_re),
    .w_im         (w_im),
    .busy         (solver_busy),
    .solve_done   (solve_done),
    .solve_cycles (solve_cycles)
  );

  // Kernel and lag table SRAMs
  logic        krn0_ram_ce;
  logic        krn0_ram_we;
  logic [7:0]  krn0_ram_addr;
  logic [31:0] krn0_ram_wdata;
  logic        krn1_ram_ce;
  logic        krn1_ram_we;
  logic [7:0]  krn1_ram_addr;
  logic [31:0] krn1_ram_wdata;
  logic        lag_ram_ce;
  logic        lag_ram_we;
  logic [5:0]  lag_ram_addr;
  logic [27:0] lag_ram_wdata;

  cfr_sram_256x32 u_krn0 (
    .clk     (dsp_clk),
    .reset   (!rst_n),
    .scan_en (scan_en),
    .ce      (krn0_ram_ce),
    .we      (krn0_ram_we),
    .addr    (krn0_ram_addr),
    .wdata   (krn0_ram_wdata),
    .rdata   (krn_rdata[0])
  );

  cfr_sram_256x32 u_krn1 (
    .clk     (dsp_clk),
    .reset   (!rst_n),
    .scan_en (scan_en),
    .ce      (krn1_ram_ce),
    .we      (krn1_ram_we),
    .addr    (krn1_ram_addr),
    .wdata   (krn1_ram_wdata),
    .rdata   (krn_rdata[1])
  );

  cfr_sram_64x28 u_lag (
    .clk     (dsp_clk),
    .reset   (!rst_n),
    .scan_en (scan_en),
    .ce      (lag_ram_ce),
    .we      (lag_ram_we),
    .addr    (lag_ram_addr),
    .wdata   (lag_ram_wdata),
    .rdata   (lag_rdata)
  );

  // Register file
  logic        bus_req;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_slverr;

  cfr_regs #(.POOL_SIZE(POOL_SIZE)) u_regs (
    .clk            (dsp_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bus_req        (bus_req),
    .bus_addr       (bus_addr),
    .bus_write      (bus_write),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .bus_slverr     (bus_slverr),
    .strobe_accept  (strobe_accept),
    .locked         (locked),
    .mark_busy      (mark_busy),
    .clus1_enabled  (clus1_enabled),
    .clus1_empty    (clus1_empty),
    .clus2_enabled  (clus2_enabled),
    .clus2_empty    (clus2_empty),
    .pool_busy      (pool_busy),
    .solver_busy    (solver_busy),
    .cadence_event  (cadence_event),
    .realign_event  (realign_event),
    .peaks1_add     (peaks1_add),
    .peaks2_add     (peaks2_add),
    .dropped_add    (dropped_add),
    .sat1_add       (sat1_add),
    .sat2_add       (sat2_add),
    .solve_done     (solve_done),
    .solve_cycles   (solve_cycles),
    .enable         (enable),
    .threshold1     (threshold1),
    .threshold2     (threshold2),
    .lambda         (lambda),
    .freq           (freq),
    .offset         (offset),
    .share          (share),
    .krn_ce         (krn_ce),
    .krn_addr       (krn_addr),
    .lag_ce         (lag_ce),
    .lag_addr       (lag_addr),
    .krn0_rdata     (krn_rdata[0]),
    .krn1_rdata     (krn_rdata[1]),
    .lag_rdata      (lag_rdata),
    .krn0_ram_ce    (krn0_ram_ce),
    .krn0_ram_we    (krn0_ram_we),
    .krn0_ram_addr  (krn0_ram_addr),
    .krn0_ram_wdata (krn0_ram_wdata),
    .krn1_ram_ce    (krn1_ram_ce),
    .krn1_ram_we    (krn1_ram_we),
    .krn1_ram_addr  (krn1_ram_addr),
    .krn1_ram_wdata (krn1_ram_wdata),
    .lag_ram_ce     (lag_ram_ce),
    .lag_ram_we     (lag_ram_we),
    .lag_ram_addr   (lag_ram_addr),
    .lag_ram_wdata  (lag_ram_wdata)
  );

  // APB bridge
  cfr_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (dsp_clk),
    .rst_n       (rst_n),
    .bus_req     (bus_req),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_slverr  (bus_slverr)
  );

  // Output port registers
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
    end else begin
      m_axis_tvalid <= pass2_tick && pass2_ok && !flush;
      if (pass2_tick && pass2_ok) begin
        m_axis_tdata <= pass2_data;
      end
    end
  end

  // Scan chains are stitched by the flow, which also drives scan_out.
  assign scan_out = '0;

endmodule
