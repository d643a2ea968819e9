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
  output logic [3:0]              a_select,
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
  logic [3:0][6:0]         quotient;
  logic [3:0]              above;
  logic [3:0]              row_valid;
  logic signed [12:0]      peak_re [4];
  logic signed [12:0]      peak_im [4];
  logic [3:0]              lookup_select;
  logic [7:0]              ratio;
  logic                    ratio_valid;
  logic [7:0]              fraction;
  logic [3:0]              fraction_select;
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

  // Quotient bits of 256 * threshold / mag, each peak with its own
  // threshold: one straight from the booking bus, then two a cycle, and the
  // last one while the peak is looked up. The bus arrives late from the pool,
  // so it gets a single step.
  always_ff @(posedge divide_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [16:0] partial;
      logic [15:0] rest;
      logic [1:0]  bits;
      if (start) begin
        partial = {threshold[i], 1'b0};
        bits[0] = partial >= {1'b0, mag[i]};
        if (bits[0]) begin
          partial = partial - {1'b0, mag[i]};
        end
        remainder[i] <= partial[15:0];
        quotient[i] <= {quotient[i][5:0], bits[0]};
      end else begin
        rest = remainder[i];
        for (int k = 1; k >= 0; k--) begin
          partial = {rest, 1'b0};
          bits[k] = partial >= {1'b0, divisor[i]};
          if (bits[k]) begin
            partial = partial - {1'b0, divisor[i]};
          end
          rest = partial[15:0];
        end
        remainder[i] <= rest;
        quotient[i] <= {quotient[i][4:0], bits};
      end
    end
  end

  // Look up one peak per cycle
  assign lookup_select = at[DIVIDE_STEPS + 3:DIVIDE_STEPS];

  always_comb begin
    ratio = '0;
    ratio_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (lookup_select[i]) begin
        ratio = above[i] ? 8'd255 : {quotient[i], {remainder[i], 1'b0} >= {1'b0, divisor[i]}};
        ratio_valid = row_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fraction_valid <= 1'b0;
    end else begin
      fraction_valid <= |at[DIVIDE_STEPS + 3:DIVIDE_STEPS];
    end
  end

  // Padding rows take a zero fraction, which rounds to a zero excess
  always_ff @(posedge clk) begin
    fraction <= ratio_valid ? ELUT[ratio] : 8'd0;
    fraction_select <= lookup_select;
  end

  // Scale the peak by the excess fraction, 2^-4 with rounding
  always_comb begin
    logic signed [12:0] pick_re;
    logic signed [12:0] pick_im;
    logic signed [21:0] product_re;
    logic signed [21:0] product_im;
    logic signed [21:0] biased_re;
    logic signed [21:0] biased_im;
    pick_re = '0;
    pick_im = '0;
    for (int i = 0; i < 4; i++) begin
      if (fraction_select[i]) begin
        pick_re = pick_re | peak_re[i];
        pick_im = pick_im | peak_im[i];
      end
    end
    product_re = pick_re * $signed({1'b0, fraction});
    product_im = pick_im * $signed({1'b0, fraction});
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
  end

  assign a_valid = fraction_valid;
  assign a_select = fraction_select;

endmodule
