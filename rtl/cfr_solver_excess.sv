// Solver excess vector

module cfr_solver_excess (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic [2:0]              count,
  input  logic [3:0][15:0]        threshold,
  input  logic [3:0][15:0]        mag,
  input  logic signed [3:0][12:0] sample_re,
  input  logic signed [3:0][12:0] sample_im,

  output logic                    a_valid,
  output logic [1:0]              a_index,
  output logic signed [17:0]      a_re,
  output logic signed [17:0]      a_im
);

  import cfr_tables_pkg::ELUT;

  localparam int DIVIDE_STEPS = 4;
  localparam int LAST_STEP = DIVIDE_STEPS + 3;

  logic [LAST_STEP:1]      step;
  logic [LAST_STEP:0]      at;
  logic [3:0][15:0]        divisor;
  logic [3:0][15:0]        remainder;
  logic [3:0][7:0]         quotient;
  logic [3:0]              above;
  logic [3:0]              row_valid;
  logic signed [12:0]      peak_re [4];
  logic signed [12:0]      peak_im [4];
  logic [1:0]              lookup_index;
  logic [7:0]              ratio;
  logic [7:0]              fraction;
  logic [1:0]              fraction_index;
  logic                    fraction_valid;

  // Schedule, one bit per cycle since start
  assign at = {step, start};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      step <= '0;
    end else begin
      step <= at[LAST_STEP-1:0];
    end
  end

  // Capture the peaks
  logic capture_clk;
  logic divide_clk;

  cfr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  cfr_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (|at[DIVIDE_STEPS-1:0]),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < 4; i++) begin
      divisor[i] <= mag[i];
      above[i] <= threshold[i] >= mag[i];
      row_valid[i] <= 3'(i) < count;
      peak_re[i] <= $signed(sample_re[i]);
      peak_im[i] <= $signed(sample_im[i]);
    end
  end

  // Two quotient bits per cycle of 256 * threshold / mag, each peak with its
  // own threshold, the first two straight from the booking bus
  always_ff @(posedge divide_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [16:0] partial;
      logic [15:0] rest;
      logic [15:0] by;
      logic [1:0]  bits;
      rest = start ? threshold[i] : remainder[i];
      by = start ? mag[i] : divisor[i];
      for (int k = 1; k >= 0; k--) begin
        partial = {rest, 1'b0};
        bits[k] = partial >= {1'b0, by};
        if (bits[k]) begin
          partial = partial - {1'b0, by};
        end
        rest = partial[15:0];
      end
      remainder[i] <= rest;
      quotient[i] <= {quotient[i][5:0], bits};
    end
  end

  // Look up one peak per cycle
  always_comb begin
    lookup_index = '0;
    for (int i = 0; i < 4; i++) begin
      if (at[DIVIDE_STEPS + i]) begin
        lookup_index = 2'(i);
      end
    end
  end

  assign ratio = above[lookup_index] ? 8'd255 : quotient[lookup_index];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fraction_valid <= 1'b0;
    end else begin
      fraction_valid <= |at[DIVIDE_STEPS + 3:DIVIDE_STEPS];
    end
  end

  always_ff @(posedge clk) begin
    fraction <= ELUT[ratio];
    fraction_index <= lookup_index;
  end

  // Scale the peak by the excess fraction, 2^-4 with rounding
  always_comb begin
    logic signed [21:0] product_re;
    logic signed [21:0] product_im;
    logic signed [21:0] biased_re;
    logic signed [21:0] biased_im;
    product_re = peak_re[fraction_index] * $signed({1'b0, fraction});
    product_im = peak_im[fraction_index] * $signed({1'b0, fraction});
    biased_re = product_re + 22'sd8;
    biased_im = product_im + 22'sd8;
    a_re = 18'(biased_re >>> 4);
    a_im = 18'(biased_im >>> 4);
    if (biased_re[3:0] == 4'd0) begin
      a_re[0] = 1'b0;
    end
    if (biased_im[3:0] == 4'd0) begin
      a_im[0] = 1'b0;
    end
    if (!row_valid[fraction_index]) begin
      a_re = '0;
      a_im = '0;
    end
  end

  assign a_valid = fraction_valid;
  assign a_index = fraction_index;

endmodule
