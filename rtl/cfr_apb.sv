// APB bridge to the register file

module cfr_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_req,
  output logic [11:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_slverr
);

  // Synchronize the pclk reset
  logic apb_rst_n;

  cfr_reset_sync u_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .rst_n      (apb_rst_n)
  );

  // Handshake crossings
  logic        request;
  logic        request_synced;
  logic        ack;
  logic        ack_synced;
  logic        alive;
  logic        alive_synced;
  logic [31:0] answer_rdata;
  logic        answer_slverr;

  cfr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  cfr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_synced)
  );

  cfr_sync #(.WIDTH(1)) u_alive_sync (
    .clk (pclk),
    .d   (alive),
    .q   (alive_synced)
  );

  // Launch a transfer, or refuse it while the dsp_clk domain is in reset
  logic        access;
  logic        launch;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign launch = access && !request && alive_synced && !ack_synced;

  always_ff @(posedge pclk) begin
    if (launch) begin
      held_addr <= apb_paddr;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  // A launched request stays open until its acknowledge, because the dsp_clk
  // domain answers a request left open across its reset with an error. The
  // alive flag only refuses a transfer that has not been launched.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (request && ack_synced) begin
      request <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= answer_slverr;
      apb_prdata <= answer_rdata;
    end else if (access && !request && !alive_synced) begin
      request <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else begin
      request <= request || launch;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Serve the request in the dsp_clk domain
  logic armed;
  logic busy;
  logic start;

  assign start = request_synced && armed && !ack && !busy;

  always_ff @(posedge clk) begin
    if (start) begin
      bus_addr <= held_addr;
      bus_write <= held_write;
      bus_wdata <= held_wdata;
    end
  end

  // A request already open when this domain leaves reset is answered with an
  // error and no effect. The bridge arms only once it has seen the request low.
  // An acknowledge and its answer stay through the reset while the request is
  // open, because the pclk side may already have caught the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= 1'b0;
      armed <= 1'b0;
      busy <= 1'b0;
      bus_req <= 1'b0;
      if (!(ack && request_synced)) begin
        ack <= 1'b0;
        answer_rdata <= '0;
        answer_slverr <= 1'b0;
      end
    end else begin
      alive <= 1'b1;
      bus_req <= start;
      if (!request_synced) begin
        armed <= 1'b1;
      end
      if (ack) begin
        if (!request_synced) begin
          ack <= 1'b0;
        end
      end else if (busy) begin
        if (bus_ack) begin
          busy <= 1'b0;
          ack <= 1'b1;
          answer_rdata <= bus_rdata;
          answer_slverr <= bus_slverr;
        end
      end else if (request_synced) begin
        if (armed) begin
          busy <= 1'b1;
        end else begin
          ack <= 1'b1;
          answer_rdata <= '0;
          answer_slverr <= 1'b1;
        end
      end
    end
  end

endmodule
