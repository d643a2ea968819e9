// Cluster solver

module cfr_solver (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,

  input  logic                    bk_valid,
  input  logic [2:0]              bk_count,
  input  logic                    bk_pass,
  input  logic [3:0]              bk_age,
  input  logic [15:0]             bk_threshold,
  input  logic [13:0]             bk_lambda,
  input  logic [3:0][15:0]        bk_mag,
  input  logic signed [3:0][12:0] bk_re,
  input  logic signed [3:0][12:0] bk_im,
  input  logic [3:0][15:0]        bk_index,
  input  logic [3:0][1:0][9:0]    bk_th,
  input  logic [3:0][2:0]         bk_gen,
  input  logic [1:0][15:0]        share,

  output logic                    lag_ce,
  output logic [5:0]              lag_addr,
  input  logic [27:0]             lag_rdata,

  output logic                    w_valid,
  output logic [2:0]              w_gen,
  output logic signed [1:0][17:0] w_re,
  output logic signed [1:0][17:0] w_im,

  output logic                    busy,
  output logic                    solve_done,
  output logic [7:0]              solve_cycles
);

  // Schedule in cycles after bk_valid. The series runs three passes of five
  // cycles (four rows and the final sum), and the weight stages then borrow
  // the same multipliers.
  localparam int READ_LAST = 6;
  localparam int DIAGONAL = 2;
  localparam int PAIRS = 3;
  localparam int SCALE = 9;
  localparam int SERIES = 10;
  localparam int PASS = 5;
  localparam int COPY = 11;
  localparam int LOOKUP = 12;
  localparam int WEIGHT = 23;
  localparam int SHARE = 24;
  localparam int UNIT = 25;
  localparam int ROTATE = 26;
  localparam int FINAL = 27;
  localparam int LAST_STEP = FINAL + 3;

  // A cluster may follow the previous one after this many cycles, set by the
  // multipliers (series of the next cluster against the rotations of this one)
  localparam int MIN_SPACING = ROTATE + 4 - SERIES;

  localparam int ROUND_BITS = 41;

  // Upper-triangle pairs in read order, and the pair and side each product
  // slot takes for row i (slot m holds column (i + 1 + m) mod 4)
  localparam int PAIR_ROW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_COLUMN [6] = '{1, 2, 3, 2, 3, 3};
  localparam int SLOT_PAIR [4][3] = '{'{0, 1, 2}, '{3, 4, 0}, '{5, 1, 3}, '{2, 4, 5}};
  localparam bit SLOT_LOWER [4][3] = '{'{0, 0, 0}, '{0, 0, 1}, '{0, 1, 1}, '{1, 1, 1}};

  // Round half to even by a fixed shift
  function automatic logic signed [ROUND_BITS-1:0] round_even(
    input logic signed [ROUND_BITS-1:0] value,
    input int                           shift
  );
    logic signed [ROUND_BITS-1:0] biased;
    logic signed [ROUND_BITS-1:0] result;
    biased = value + (ROUND_BITS'(1) <<< (shift - 1));
    result = biased >>> shift;
    if ((biased & ((ROUND_BITS'(1) <<< shift) - 1)) == 0) begin
      result[0] = 1'b0;
    end
    return result;
  endfunction

  // Round half to even by the cluster shift
  function automatic logic signed [19:0] round_scale(
    input logic signed [19:0] value,
    input logic [2:0]         shift
  );
    logic signed [19:0] biased;
    logic signed [19:0] result;
    logic [19:0]        mask;
    mask = (20'd1 << shift) - 20'd1;
    biased = value + $signed((mask >> 1) + 20'(shift != 3'd0));
    result = biased >>> shift;
    if (shift != 0 && (biased & mask) == 0) begin
      result[0] = 1'b0;
    end
    return result;
  endfunction

  function automatic logic signed [17:0] saturate(input logic signed [ROUND_BITS-1:0] value);
    if (value > ROUND_BITS'(131071)) begin
      return 18'sd131071;
    end
    if (value < -ROUND_BITS'(131072)) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] select);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (select[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [14:0] magnitude(input logic signed [15:0] value);
    return value[15] ? 15'(-value) : 15'(value);
  endfunction

  // Schedule
  logic                 start;
  logic [LAST_STEP:1]   step;
  logic [LAST_STEP:0]   at;

  // Cluster as booked
  logic [5:0][5:0]      lag_distance;
  logic [5:0]           lag_conjugate;
  logic [5:0]           pair_valid;
  logic [3:0]           row_valid;
  logic [13:0]          lambda;
  logic [2:0]           count;
  logic [3:0][1:0][9:0] phase;
  logic [3:0][2:0]      generator;
  logic [3:0]           age;

  // Gram matrix and row sums
  logic signed [13:0]   lag_real;
  logic signed [13:0]   lag_imag;
  logic signed [15:0]   diagonal_sum;
  logic [14:0]          entry_size;
  logic signed [15:0]   gram_diagonal;
  logic [3:0]           gram_row_valid;
  logic signed [13:0]   gram_re [6];
  logic signed [13:0]   gram_im [6];
  logic [5:0]           gram_conjugate;
  logic [16:0]          row_sum [4];
  logic [3:0]           row_add;

  // Normalization
  logic [2:0]           shift_now;
  logic [2:0]           shift_new;
  logic [2:0]           shift;
  logic [3:0]           scale_row_select;
  logic [1:0]           scale_row;
  logic signed [17:0]   scale_re [3];
  logic signed [17:0]   scale_im [3];
  logic signed [17:0]   scale_diagonal;

  // Operands of the product slots: B row (or weight factors) and vector
  logic signed [17:0]   operand_re [3];
  logic signed [17:0]   operand_im [3];
  logic signed [17:0]   operand_diagonal;
  logic signed [17:0]   vector_re [4];
  logic signed [17:0]   vector_im [4];

  // Excess vector
  logic                 excess_valid;
  logic [1:0]           excess_index;
  logic signed [17:0]   excess_re;
  logic signed [17:0]   excess_im;
  logic signed [17:0]   a_re [4];
  logic signed [17:0]   a_im [4];

  // Products
  logic                 series_product;
  logic                 share_product;
  logic                 rotate_product;
  logic signed [36:0]   product_re [3];
  logic signed [36:0]   product_im [3];
  logic signed [35:0]   diagonal_re;
  logic signed [35:0]   diagonal_im;

  // Series sums
  logic [3:0]           sum_row_select;
  logic [1:0]           sum_row;
  logic                 sum_reload;
  logic signed [17:0]   sum_re;
  logic signed [17:0]   sum_im;
  logic signed [17:0]   next_re [4];
  logic signed [17:0]   next_im [4];

  // Weight stages
  logic [1:0]           weight_peak;
  logic signed [17:0]   weight_re;
  logic signed [17:0]   weight_im;
  logic [1:0]           unit_peak;
  logic [1:0]           final_peak;
  logic                 final_active;
  logic [3:0]           lookup_step;
  logic signed [11:0]   lookup_value;
  logic signed [11:0]   cosine [4][2];
  logic signed [11:0]   minus_sine [4][2];

  // A cluster with no booked peak needs no solve
  assign start = bk_valid && bk_count != 3'd0;
  assign at = {step, start};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      step <= '0;
    end else begin
      step <= at[LAST_STEP-1:0];
    end
  end

  assign busy = bk_valid || |step;

  // Capture the cluster
  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 6; p++) begin
        logic [6:0] difference;
        difference = bk_index[PAIR_ROW[p]][6:0] - bk_index[PAIR_COLUMN[p]][6:0];
        lag_conjugate[p] <= difference[6];
        lag_distance[p] <= difference[6] ? 6'(-difference) : difference[5:0];
        pair_valid[p] <= 3'(PAIR_COLUMN[p]) < bk_count;
      end
      for (int i = 0; i < 4; i++) begin
        row_valid[i] <= 3'(i) < bk_count;
      end
      lambda <= bk_lambda;
      count <= bk_count;
      phase <= bk_th;
      generator <= bk_gen;
      age <= bk_age;
    end
  end

  // Read R(0), then the six pairs
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lag_ce <= 1'b0;
      lag_addr <= '0;
    end else begin
      lag_ce <= |at[READ_LAST:0];
      lag_addr <= '0;
      for (int p = 0; p < 6; p++) begin
        if (at[p + 1] && pair_valid[p]) begin
          lag_addr <= lag_distance[p];
        end
      end
    end
  end

  // Store the Gram matrix and sum its rows as the words arrive
  assign lag_real = $signed(lag_rdata[13:0]);
  assign lag_imag = $signed(lag_rdata[27:14]);
  assign diagonal_sum = 16'(lag_real) + $signed({2'b00, lambda});
  assign entry_size = magnitude(16'(lag_real)) + magnitude(16'(lag_imag));

  always_comb begin
    row_add = '0;
    for (int p = 0; p < 6; p++) begin
      if (at[PAIRS + p] && pair_valid[p]) begin
        row_add[PAIR_ROW[p]] = 1'b1;
        row_add[PAIR_COLUMN[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (at[DIAGONAL]) begin
      gram_diagonal <= diagonal_sum;
      gram_row_valid <= row_valid;
      for (int i = 0; i < 4; i++) begin
        row_sum[i] <= row_valid[i] ? 17'(magnitude(diagonal_sum)) : 17'd4096;
      end
    end else if (|at[PAIRS + 5:PAIRS]) begin
      for (int i = 0; i < 4; i++) begin
        if (row_add[i]) begin
          row_sum[i] <= row_sum[i] + 17'(entry_size);
        end
      end
    end
    for (int p = 0; p < 6; p++) begin
      if (at[PAIRS + p]) begin
        gram_re[p] <= pair_valid[p] ? lag_real : '0;
        gram_im[p] <= pair_valid[p] ? lag_imag : '0;
        gram_conjugate[p] <= pair_valid[p] && lag_conjugate[p];
      end
    end
  end

  // Pick the shift from the largest row sum
  always_comb begin
    logic [16:13] high;
    high = '0;
    for (int i = 0; i < 4; i++) begin
      high = high | row_sum[i][16:13];
    end
    if (high[16]) begin
      shift_new = 3'd4;
    end else if (high[15]) begin
      shift_new = 3'd3;
    end else if (high[14]) begin
      shift_new = 3'd2;
    end else if (high[13]) begin
      shift_new = 3'd1;
    end else begin
      shift_new = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (at[SCALE]) begin
      shift <= shift_new;
    end
  end

  assign shift_now = at[SCALE] ? shift_new : shift;

  // Form one row of B a cycle ahead of its products
  for (genvar i = 0; i < 4; i++) begin : g_scale_row
    assign scale_row_select[i] = at[SCALE + i] || at[SCALE + PASS + i] || at[SCALE + 2 * PASS + i];
  end
  assign scale_row = encode(scale_row_select);

  always_comb begin
    logic signed [15:0] entry;
    for (int m = 0; m < 3; m++) begin
      logic [2:0] pair;
      logic conjugate;
      pair = 3'(SLOT_PAIR[scale_row][m]);
      conjugate = gram_conjugate[pair] ^ SLOT_LOWER[scale_row][m];
      scale_re[m] = saturate(ROUND_BITS'(round_scale(-20'(gram_re[pair]) * 20'sd8, shift_now)));
      scale_im[m] = saturate(ROUND_BITS'(round_scale((conjugate ? 20'(gram_im[pair]) : -20'(gram_im[pair])) * 20'sd8, shift_now)));
    end
    entry = gram_row_valid[scale_row] ? gram_diagonal : 16'sd4096;
    scale_diagonal = saturate(ROUND_BITS'(32768) + ROUND_BITS'(round_scale(-20'(entry) * 20'sd8, shift_now)));
  end

  // Load the slot operands: B rows, then the shares, then the rotations
  assign unit_peak = encode(at[UNIT + 3:UNIT]);

  always_ff @(posedge clk) begin
    if (|scale_row_select) begin
      operand_re <= scale_re;
      operand_im <= scale_im;
      operand_diagonal <= scale_diagonal;
    end
    if (at[SHARE - 1]) begin
      operand_re[2] <= 18'(share[0]);
      operand_im[2] <= '0;
      operand_diagonal <= 18'(share[1]);
    end
    if (|at[UNIT + 3:UNIT]) begin
      for (int c = 0; c < 2; c++) begin
        operand_re[c] <= 18'(cosine[unit_peak][c]);
        operand_im[c] <= 18'(minus_sine[unit_peak][c]);
      end
    end
  end

  // Excess vector
  cfr_solver_excess u_excess (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .start     (start),
    .count     (bk_count),
    .threshold (bk_threshold),
    .mag       (bk_mag),
    .sample_re (bk_re),
    .sample_im (bk_im),
    .a_valid   (excess_valid),
    .a_index   (excess_index),
    .a_re      (excess_re),
    .a_im      (excess_im)
  );

  always_ff @(posedge clk) begin
    if (excess_valid) begin
      a_re[excess_index] <= excess_re;
      a_im[excess_index] <= excess_im;
    end
  end

  // Products: slot m takes column (i + 1 + m) mod 4 and the diagonal
  // multiplier takes column i, so the vector turns by one entry a row
  assign series_product = |at[SERIES + 3:SERIES] || |at[SERIES + PASS + 3:SERIES + PASS] ||
                          |at[SERIES + 2 * PASS + 3:SERIES + 2 * PASS];
  assign share_product = |at[SHARE + 3:SHARE];
  assign rotate_product = |at[ROTATE + 3:ROTATE];

  for (genvar m = 0; m < 3; m++) begin : g_slot
    cfr_complex_mac u_mac (
      .clk    (clk),
      .enable (series_product || (m < 2 ? rotate_product : share_product)),
      .x_re   (operand_re[m]),
      .x_im   (operand_im[m]),
      .y_re   (vector_re[m + 1]),
      .y_im   (vector_im[m + 1]),
      .p_re   (product_re[m]),
      .p_im   (product_im[m])
    );
  end

  always_ff @(posedge clk) begin
    if (series_product || share_product) begin
      diagonal_re <= operand_diagonal * vector_re[0];
      diagonal_im <= operand_diagonal * vector_im[0];
    end
  end

  // Sum one row: v = a + B v, 2^15 = 1.0
  for (genvar i = 0; i < 4; i++) begin : g_sum_row
    assign sum_row_select[i] = at[SERIES + 1 + i] || at[SERIES + 1 + PASS + i] ||
                               at[SERIES + 1 + 2 * PASS + i];
  end
  assign sum_row = encode(sum_row_select);
  assign sum_reload = at[SERIES + 4] || at[SERIES + 4 + PASS];

  always_comb begin
    logic signed [ROUND_BITS-1:0] total_re;
    logic signed [ROUND_BITS-1:0] total_im;
    total_re = (ROUND_BITS'(a_re[sum_row]) <<< 15) + ROUND_BITS'(product_re[0]) + ROUND_BITS'(product_re[1]) +
               ROUND_BITS'(product_re[2]) + ROUND_BITS'(diagonal_re);
    total_im = (ROUND_BITS'(a_im[sum_row]) <<< 15) + ROUND_BITS'(product_im[0]) + ROUND_BITS'(product_im[1]) +
               ROUND_BITS'(product_im[2]) + ROUND_BITS'(diagonal_im);
    sum_re = saturate(round_even(total_re, 15));
    sum_im = saturate(round_even(total_im, 15));
  end

  always_ff @(posedge clk) begin
    if (|sum_row_select) begin
      next_re[sum_row] <= sum_re;
      next_im[sum_row] <= sum_im;
    end
  end

  // Scale the last term back by 2^-s
  assign weight_peak = encode(at[WEIGHT + 3:WEIGHT]);
  assign weight_re = saturate(ROUND_BITS'(round_scale(20'(next_re[weight_peak]), shift)));
  assign weight_im = saturate(ROUND_BITS'(round_scale(20'(next_im[weight_peak]), shift)));

  // Load the vector: excess, then each new term, then the weight stages
  always_ff @(posedge clk) begin
    if (series_product) begin
      for (int k = 0; k < 4; k++) begin
        vector_re[k] <= vector_re[(k + 1) % 4];
        vector_im[k] <= vector_im[(k + 1) % 4];
      end
    end
    if (at[SCALE]) begin
      for (int k = 0; k < 3; k++) begin
        vector_re[k] <= a_re[k];
        vector_im[k] <= a_im[k];
      end
      vector_re[3] <= excess_re;
      vector_im[3] <= excess_im;
    end
    if (sum_reload) begin
      for (int k = 0; k < 3; k++) begin
        vector_re[k] <= next_re[k];
        vector_im[k] <= next_im[k];
      end
      vector_re[3] <= sum_re;
      vector_im[3] <= sum_im;
    end
    if (|at[WEIGHT + 3:WEIGHT]) begin
      vector_re[0] <= weight_re;
      vector_im[0] <= weight_im;
      vector_re[3] <= weight_re;
      vector_im[3] <= weight_im;
    end
    if (|at[UNIT + 3:UNIT]) begin
      vector_re[1] <= saturate(round_even(ROUND_BITS'(product_re[2]), 15));
      vector_im[1] <= saturate(round_even(ROUND_BITS'(product_im[2]), 15));
      vector_re[2] <= saturate(round_even(ROUND_BITS'(diagonal_re), 15));
      vector_im[2] <= saturate(round_even(ROUND_BITS'(diagonal_im), 15));
    end
  end

  // Hold the peaks' phases and generators past the next cluster's capture
  logic [2:0]           out_count;
  logic [3:0][1:0][9:0] out_phase;
  logic [3:0][2:0]      out_generator;
  logic [3:0]           out_age;

  always_ff @(posedge clk) begin
    if (at[COPY]) begin
      out_count <= count;
      out_phase <= phase;
      out_generator <= generator;
      out_age <= age;
    end
  end

  // Look up cosine and minus sine, one value a cycle
  always_comb begin
    lookup_step = '0;
    for (int n = 0; n < 16; n++) begin
      if (at[LOOKUP + n]) begin
        lookup_step = 4'(n);
      end
    end
  end

  cfr_solver_sine u_sine (
    .angle (out_phase[lookup_step[3:2]][lookup_step[1]]),
    .sine  (lookup_step[0]),
    .value (lookup_value)
  );

  always_ff @(posedge clk) begin
    if (|at[LOOKUP + 15:LOOKUP]) begin
      if (lookup_step[0]) begin
        minus_sine[lookup_step[3:2]][lookup_step[1]] <= lookup_value;
      end else begin
        cosine[lookup_step[3:2]][lookup_step[1]] <= lookup_value;
      end
    end
  end

  // Round the rotated weights and hand one generator a cycle to the pool
  assign final_peak = encode(at[FINAL + 3:FINAL]);
  assign final_active = |at[FINAL + 3:FINAL];

  always_ff @(posedge clk) begin
    if (final_active) begin
      for (int c = 0; c < 2; c++) begin
        w_re[c] <= saturate(round_even(ROUND_BITS'(product_re[c]), 11));
        w_im[c] <= saturate(round_even(ROUND_BITS'(product_im[c]), 11));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      w_valid <= 1'b0;
      w_gen <= '0;
      solve_done <= 1'b0;
      solve_cycles <= '0;
    end else begin
      w_valid <= final_active && 3'(final_peak) < out_count;
      solve_done <= final_active && 3'(final_peak) == out_count - 3'd1;
      if (final_active && 3'(final_peak) < out_count) begin
        w_gen <= out_generator[final_peak];
      end
      if (final_active && 3'(final_peak) == out_count - 3'd1) begin
        solve_cycles <= 8'(out_age) + 8'(FINAL + 1) + 8'(final_peak);
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(start && |step[MIN_SPACING-1:1]))
        else $error("cluster %0d cycles after the previous one", MIN_SPACING);
      assert (!(bk_valid && bk_count > 3'd4))
        else $error("cluster of %0d peaks", bk_count);
      assert (!(solve_done && solve_cycles > 8'd40))
        else $error("weights %0d cycles after delivery", solve_cycles);
    end
  end

endmodule
