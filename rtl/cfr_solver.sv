// Cluster solver

module cfr_solver (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    scan_en,

  input  logic                    bk_valid,
  input  logic [2:0]              bk_count,
  input  logic                    bk_pass,
  input  logic [3:0]              bk_age,
  input  logic [3:0][15:0]        bk_threshold,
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
  // cycles (four rows and the last row's sum), then the weight stages borrow
  // the same multipliers.
  localparam int READ_LAST = 6;
  localparam int DIAGONAL = 2;
  localparam int PAIRS = 3;
  localparam int LOOKUP = 5;
  localparam int SCALE = 9;
  localparam int SERIES = 10;
  localparam int PASS = 5;
  localparam int COPY = 11;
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

  // Each pass starts on the row that the previous pass summed last. That row
  // reaches the vector through the diagonal multiplier, which needs no
  // re + im sum, so the sum stays off the path from the row adder.
  localparam int FIRST_ROW [3] = '{2, 1, 0};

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

  // Scale a Gram value v by 8 * 2^-s with s one-hot. The result is exact for
  // s < 4, and s = 4 rounds v / 2 half to even.
  function automatic logic signed [19:0] scale_value(
    input logic signed [15:0] value,
    input logic [4:0]         select
  );
    logic signed [19:0] half;
    logic signed [19:0] result;
    half = 20'(value >>> 1) + 20'(value[0] && value[1]);
    result = '0;
    for (int k = 0; k < 4; k++) begin
      if (select[k]) begin
        result = result | (20'(value) <<< (3 - k));
      end
    end
    if (select[4]) begin
      result = result | half;
    end
    return result;
  endfunction

  // Round an 18-bit value half to even by s one-hot, which never overflows
  function automatic logic signed [17:0] round_shift(
    input logic signed [17:0] value,
    input logic [4:0]         select
  );
    logic signed [17:0] shifted;
    logic               up;
    shifted = '0;
    up = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (select[k]) begin
        shifted = shifted | (value >>> k);
      end
    end
    for (int k = 1; k < 5; k++) begin
      if (select[k]) begin
        up = value[k - 1] && (value[k] || (k > 1 && |(value & ((18'd1 << (k - 1)) - 18'd1))));
      end
    end
    return shifted + 18'(up);
  endfunction

  function automatic logic [4:0] shift_select(input logic [2:0] value);
    logic [4:0] select;
    for (int k = 0; k < 5; k++) begin
      select[k] = value == 3'(k);
    end
    return select;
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
  logic [LAST_STEP:0]   ahead;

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
  logic signed [15:0]   gram_diagonal;
  logic [3:0]           gram_row_valid;
  logic signed [13:0]   gram_re [6];
  logic signed [13:0]   gram_im [6];
  logic [5:0]           gram_conjugate;
  logic [16:0]          row_sum [4];
  logic [3:0]           row_add;

  // Normalization and the B row of the next products
  logic [2:0]           shift_new;
  logic [2:0]           shift;
  logic [4:0]           shift_now;
  logic                 scale_first;
  logic [3:0]           scale_row;
  logic signed [17:0]   scale_re [3];
  logic signed [18:0]   scale_sum [3];
  logic signed [18:0]   scale_difference [3];
  logic signed [17:0]   scale_diagonal;

  // Slot operands: x is a B entry or a weight factor, y a vector entry
  logic signed [17:0]   operand_re [3];
  logic signed [18:0]   operand_sum [3];
  logic signed [18:0]   operand_difference [3];
  logic signed [17:0]   operand_diagonal;
  logic signed [17:0]   vector_re [4];
  logic signed [17:0]   vector_im [4];
  logic signed [18:0]   vector_sum [1:3];
  logic signed [17:0]   vector_next_re [4];
  logic signed [17:0]   vector_next_im [4];
  logic                 vector_load;

  // Excess vector
  logic                 excess_valid;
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
  logic [3:0]           sum_row;
  logic [1:0]           reload;
  logic signed [17:0]   sum_re;
  logic signed [17:0]   sum_im;
  logic signed [17:0]   next_re [4];
  logic signed [17:0]   next_im [4];

  // Weight stages
  logic signed [17:0]   weight_re;
  logic signed [17:0]   weight_im;
  logic [1:0]           unit_peak;
  logic signed [17:0]   unit_re [2];
  logic signed [17:0]   unit_im [2];
  logic [1:0]           final_peak;
  logic                 final_active;
  logic                 lookup_active;
  logic [3:0]           lookup_step;
  logic [3:0]           excess_select;
  logic signed [11:0]   lookup_value;
  logic signed [11:0]   cosine [4][2];
  logic signed [11:0]   minus_sine [4][2];
  logic [2:0]           out_count;
  logic [3:0][2:0]      out_generator;
  logic [3:0]           out_age;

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

  // Decode the selects a cycle ahead from the next step, so that they leave
  // registers and not the step counter's fanout
  assign ahead = {at[LAST_STEP-1:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      scale_first <= 1'b0;
      scale_row <= '0;
      sum_row <= '0;
      series_product <= 1'b0;
      lookup_active <= 1'b0;
      lookup_step <= '0;
    end else begin
      scale_first <= ahead[SCALE];
      scale_row <= '0;
      sum_row <= '0;
      series_product <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 4; j++) begin
          if (ahead[SCALE + PASS * k + j]) begin
            scale_row[(FIRST_ROW[k] + j) % 4] <= 1'b1;
          end
          if (ahead[SERIES + 1 + PASS * k + j]) begin
            sum_row[(FIRST_ROW[k] + j) % 4] <= 1'b1;
          end
          if (ahead[SERIES + PASS * k + j]) begin
            series_product <= 1'b1;
          end
        end
      end
      lookup_active <= |ahead[LOOKUP + 15:LOOKUP];
      lookup_step <= '0;
      for (int n = 0; n < 16; n++) begin
        if (ahead[LOOKUP + n]) begin
          lookup_step <= 4'(n);
        end
      end
    end
  end

  // Capture the cluster
  logic capture_clk;

  cfr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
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

  always_comb begin
    row_add = '0;
    for (int p = 0; p < 6; p++) begin
      if (at[PAIRS + p] && pair_valid[p]) begin
        row_add[PAIR_ROW[p]] = 1'b1;
        row_add[PAIR_COLUMN[p]] = 1'b1;
      end
    end
  end

  logic diagonal_clk;
  logic row_sum_clk;

  cfr_clock_gate u_diagonal_gate (
    .clk         (clk),
    .enable      (at[DIAGONAL]),
    .test_enable (scan_en),
    .gated_clk   (diagonal_clk)
  );

  cfr_clock_gate u_row_sum_gate (
    .clk         (clk),
    .enable      (|at[PAIRS + 5:DIAGONAL]),
    .test_enable (scan_en),
    .gated_clk   (row_sum_clk)
  );

  always_ff @(posedge diagonal_clk) begin
    gram_diagonal <= diagonal_sum;
    gram_row_valid <= row_valid;
  end

  always_ff @(posedge row_sum_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (at[DIAGONAL]) begin
        row_sum[i] <= row_valid[i] ? 17'(magnitude(diagonal_sum)) : 17'd4096;
      end else if (row_add[i]) begin
        // Add |Re| + |Im| as one sum, each negative part inverted and its one carried in
        row_sum[i] <= row_sum[i] + 17'(lag_rdata[13:0] ^ {14{lag_rdata[13]}}) +
                      17'(lag_rdata[27:14] ^ {14{lag_rdata[27]}}) + 17'(lag_rdata[13]) + 17'(lag_rdata[27]);
      end
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_pair
    logic pair_clk;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (at[PAIRS + p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    logic signed [13:0] entry_re;
    logic signed [13:0] entry_im;
    logic               entry_conjugate;

    always_ff @(posedge pair_clk) begin
      entry_re <= pair_valid[p] ? lag_real : '0;
      entry_im <= pair_valid[p] ? lag_imag : '0;
      entry_conjugate <= pair_valid[p] && lag_conjugate[p];
    end

    assign gram_re[p] = entry_re;
    assign gram_im[p] = entry_im;
    assign gram_conjugate[p] = entry_conjugate;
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

  assign shift_now = scale_first ? shift_select(shift_new) : shift_select(shift);

  // Form one row of B a cycle ahead of its products. With S the scaled
  // value, Re B = -S(Re G) and Im B = -S(Im G), negated back in the lower
  // triangle, so the slot sums come from S(Re G) and S(Im G) directly.
  always_comb begin
    logic signed [15:0] entry;
    for (int m = 0; m < 3; m++) begin
      logic signed [13:0] pick_re;
      logic signed [13:0] pick_im;
      logic               conjugate;
      logic signed [19:0] size_re;
      logic signed [19:0] size_im;
      pick_re = '0;
      pick_im = '0;
      conjugate = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (scale_row[r]) begin
          pick_re = pick_re | gram_re[SLOT_PAIR[r][m]];
          pick_im = pick_im | gram_im[SLOT_PAIR[r][m]];
          conjugate = conjugate | (gram_conjugate[SLOT_PAIR[r][m]] ^ SLOT_LOWER[r][m]);
        end
      end
      size_re = scale_value(16'(pick_re), shift_now);
      size_im = scale_value(16'(pick_im), shift_now);
      scale_re[m] = 18'(-size_re);
      scale_sum[m] = conjugate ? 19'(size_im - size_re) : 19'(-size_re - size_im);
      scale_difference[m] = conjugate ? 19'(size_re + size_im) : 19'(size_re - size_im);
    end
    entry = 16'sd4096;
    for (int r = 0; r < 4; r++) begin
      if (scale_row[r] && gram_row_valid[r]) begin
        entry = gram_diagonal;
      end
    end
    scale_diagonal = saturate(ROUND_BITS'(32768) - ROUND_BITS'(scale_value(entry, shift_now)));
  end

  // Load the x operands: B rows, then the shares, then the rotations
  logic rotation_operand_clk;
  logic share_operand_clk;

  assign unit_peak = encode(at[UNIT + 3:UNIT]);

  cfr_clock_gate u_rotation_operand_gate (
    .clk         (clk),
    .enable      (|scale_row || |at[UNIT + 3:UNIT]),
    .test_enable (scan_en),
    .gated_clk   (rotation_operand_clk)
  );

  cfr_clock_gate u_share_operand_gate (
    .clk         (clk),
    .enable      (|scale_row || at[SHARE - 1]),
    .test_enable (scan_en),
    .gated_clk   (share_operand_clk)
  );

  for (genvar m = 0; m < 3; m++) begin : g_operand
    logic signed [17:0] entry_re;
    logic signed [18:0] entry_sum;
    logic signed [18:0] entry_difference;

    if (m < 2) begin : g_rotation
      always_ff @(posedge rotation_operand_clk) begin
        if (|scale_row) begin
          entry_re <= scale_re[m];
          entry_sum <= scale_sum[m];
          entry_difference <= scale_difference[m];
        end else begin
          entry_re <= 18'(cosine[unit_peak][m]);
          entry_sum <= 19'(cosine[unit_peak][m]) + 19'(minus_sine[unit_peak][m]);
          entry_difference <= 19'(minus_sine[unit_peak][m]) - 19'(cosine[unit_peak][m]);
        end
      end
    end else begin : g_share
      always_ff @(posedge share_operand_clk) begin
        if (|scale_row) begin
          entry_re <= scale_re[m];
          entry_sum <= scale_sum[m];
          entry_difference <= scale_difference[m];
        end else begin
          entry_re <= 18'(share[0]);
          entry_sum <= 19'(share[0]);
          entry_difference <= -19'(share[0]);
        end
      end
    end

    assign operand_re[m] = entry_re;
    assign operand_sum[m] = entry_sum;
    assign operand_difference[m] = entry_difference;
  end

  always_ff @(posedge share_operand_clk) begin
    operand_diagonal <= |scale_row ? scale_diagonal : 18'(share[1]);
  end

  // Excess vector
  cfr_solver_excess u_excess (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .scan_en   (scan_en),
    .start     (start),
    .count     (bk_count),
    .threshold (bk_threshold),
    .mag       (bk_mag),
    .sample_re (bk_re),
    .sample_im (bk_im),
    .a_valid   (excess_valid),
    .a_select  (excess_select),
    .a_re      (excess_re),
    .a_im      (excess_im)
  );

  for (genvar i = 0; i < 4; i++) begin : g_excess
    logic excess_clk;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (excess_valid && excess_select[i]),
      .test_enable (scan_en),
      .gated_clk   (excess_clk)
    );

    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    always_ff @(posedge excess_clk) begin
      entry_re <= excess_re;
      entry_im <= excess_im;
    end

    assign a_re[i] = entry_re;
    assign a_im[i] = entry_im;
  end

  // Products: slot m takes column (i + 1 + m) mod 4 and the diagonal
  // multiplier column i, so the vector turns by one entry a row
  assign share_product = |at[SHARE + 3:SHARE];
  assign rotate_product = |at[ROTATE + 3:ROTATE];

  for (genvar m = 0; m < 3; m++) begin : g_slot
    cfr_complex_mac u_mac (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (series_product || (m < 2 ? rotate_product : share_product)),
      .x_re         (operand_re[m]),
      .x_sum        (operand_sum[m]),
      .x_difference (operand_difference[m]),
      .y_re         (vector_re[m + 1]),
      .y_im         (vector_im[m + 1]),
      .y_sum        (vector_sum[m + 1]),
      .p_re         (product_re[m]),
      .p_im         (product_im[m])
    );
  end

  logic diagonal_product_clk;

  cfr_clock_gate u_diagonal_product_gate (
    .clk         (clk),
    .enable      (series_product || share_product),
    .test_enable (scan_en),
    .gated_clk   (diagonal_product_clk)
  );

  always_ff @(posedge diagonal_product_clk) begin
    diagonal_re <= operand_diagonal * vector_re[0];
    diagonal_im <= operand_diagonal * vector_im[0];
  end

  // Sum one row: v = a + B v, 2^15 = 1.0
  assign reload = {at[SERIES + 4 + PASS], at[SERIES + 4]};

  // Round half to even inside the sum: the bias 2^14 fills the empty bit 14
  // of a * 2^15, so it costs no adder row
  always_comb begin
    logic signed [17:0]           pick_re;
    logic signed [17:0]           pick_im;
    logic signed [ROUND_BITS-1:0] biased_re;
    logic signed [ROUND_BITS-1:0] biased_im;
    logic signed [ROUND_BITS-1:0] result_re;
    logic signed [ROUND_BITS-1:0] result_im;
    pick_re = '0;
    pick_im = '0;
    for (int i = 0; i < 4; i++) begin
      if (sum_row[i]) begin
        pick_re = pick_re | a_re[i];
        pick_im = pick_im | a_im[i];
      end
    end
    biased_re = ROUND_BITS'($signed({pick_re, 1'b1, 14'd0})) + ROUND_BITS'(product_re[0]) + ROUND_BITS'(product_re[1]) +
                ROUND_BITS'(product_re[2]) + ROUND_BITS'(diagonal_re);
    biased_im = ROUND_BITS'($signed({pick_im, 1'b1, 14'd0})) + ROUND_BITS'(product_im[0]) + ROUND_BITS'(product_im[1]) +
                ROUND_BITS'(product_im[2]) + ROUND_BITS'(diagonal_im);
    result_re = biased_re >>> 15;
    result_im = biased_im >>> 15;
    if (biased_re[14:0] == 15'd0) begin
      result_re[0] = 1'b0;
    end
    if (biased_im[14:0] == 15'd0) begin
      result_im[0] = 1'b0;
    end
    sum_re = saturate(result_re);
    sum_im = saturate(result_im);
  end

  for (genvar i = 0; i < 4; i++) begin : g_next
    logic next_clk;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_row[i]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    always_ff @(posedge next_clk) begin
      entry_re <= sum_re;
      entry_im <= sum_im;
    end

    assign next_re[i] = entry_re;
    assign next_im[i] = entry_im;
  end

  // Scale the last term back by 2^-s
  always_comb begin
    logic signed [17:0] pick_re;
    logic signed [17:0] pick_im;
    pick_re = '0;
    pick_im = '0;
    for (int i = 0; i < 4; i++) begin
      if (at[WEIGHT + i]) begin
        pick_re = pick_re | next_re[i];
        pick_im = pick_im | next_im[i];
      end
    end
    weight_re = round_shift(pick_re, shift_select(shift));
    weight_im = round_shift(pick_im, shift_select(shift));
  end

  // Share the weight between the carriers, 2^15 = 1.0
  always_comb begin
    unit_re[0] = saturate(round_even(ROUND_BITS'(product_re[2]), 15));
    unit_im[0] = saturate(round_even(ROUND_BITS'(product_im[2]), 15));
    unit_re[1] = saturate(round_even(ROUND_BITS'(diagonal_re), 15));
    unit_im[1] = saturate(round_even(ROUND_BITS'(diagonal_im), 15));
  end

  // Load the vector: excess, each new term, then the weight stages
  always_comb begin
    vector_load = 1'b0;
    vector_next_re = vector_re;
    vector_next_im = vector_im;
    if (series_product) begin
      vector_load = 1'b1;
      for (int k = 0; k < 4; k++) begin
        vector_next_re[k] = vector_re[(k + 1) % 4];
        vector_next_im[k] = vector_im[(k + 1) % 4];
      end
    end
    if (at[SCALE]) begin
      vector_load = 1'b1;
      for (int k = 0; k < 4; k++) begin
        vector_next_re[k] = a_re[(FIRST_ROW[0] + k) % 4];
        vector_next_im[k] = a_im[(FIRST_ROW[0] + k) % 4];
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (reload[k]) begin
        vector_load = 1'b1;
        vector_next_re[0] = sum_re;
        vector_next_im[0] = sum_im;
        for (int j = 1; j < 4; j++) begin
          vector_next_re[j] = next_re[(FIRST_ROW[k + 1] + j) % 4];
          vector_next_im[j] = next_im[(FIRST_ROW[k + 1] + j) % 4];
        end
      end
    end
    if (|at[WEIGHT + 3:WEIGHT]) begin
      vector_load = 1'b1;
      vector_next_re[0] = weight_re;
      vector_next_im[0] = weight_im;
      vector_next_re[3] = weight_re;
      vector_next_im[3] = weight_im;
    end
    if (|at[UNIT + 3:UNIT]) begin
      vector_load = 1'b1;
      for (int c = 0; c < 2; c++) begin
        vector_next_re[c + 1] = unit_re[c];
        vector_next_im[c + 1] = unit_im[c];
      end
    end
  end

  logic vector_clk;

  cfr_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // Entry 0 feeds only the diagonal multiplier and keeps no sum
  always_ff @(posedge vector_clk) begin
    vector_re <= vector_next_re;
    vector_im <= vector_next_im;
    for (int k = 1; k < 4; k++) begin
      vector_sum[k] <= 19'(vector_next_re[k]) + 19'(vector_next_im[k]);
    end
  end

  // Look up cosine and minus sine, one value a cycle, before the next
  // cluster overwrites the phases
  cfr_solver_sine u_sine (
    .angle (phase[lookup_step[3:2]][lookup_step[1]]),
    .sine  (lookup_step[0]),
    .value (lookup_value)
  );

  for (genvar n = 0; n < 16; n++) begin : g_lookup
    logic lookup_clk;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_active && lookup_step == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    logic signed [11:0] entry;

    always_ff @(posedge lookup_clk) begin
      entry <= lookup_value;
    end

    if (n % 2 == 0) begin : g_cosine
      assign cosine[n / 4][(n / 2) % 2] = entry;
    end else begin : g_sine
      assign minus_sine[n / 4][(n / 2) % 2] = entry;
    end
  end

  // Hold the generators past the next cluster's capture
  logic out_clk;

  cfr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (at[COPY]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_count <= count;
    out_generator <= generator;
    out_age <= age;
  end

  // Round the rotated weights and hand one generator a cycle to the pool
  logic weight_clk;

  assign final_peak = encode(at[FINAL + 3:FINAL]);
  assign final_active = |at[FINAL + 3:FINAL];

  cfr_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (final_active),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int c = 0; c < 2; c++) begin
      w_re[c] <= saturate(round_even(ROUND_BITS'(product_re[c]), 11));
      w_im[c] <= saturate(round_even(ROUND_BITS'(product_im[c]), 11));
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
  // Each check passes while rst_n four edges back is low, because rst_n carries the
  // reset synchronizer's start value for the first four edges, where $past gives 0.
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!$past(rst_n, 4) || !(start && |step[MIN_SPACING-1:1]))
        else $error("cluster less than %0d cycles after the previous one", MIN_SPACING);
      assert (!$past(rst_n, 4) || !(bk_valid && bk_count > 3'd4))
        else $error("cluster of %0d peaks", bk_count);
      assert (!$past(rst_n, 4) || !(solve_done && solve_cycles > 8'd40))
        else $error("weights %0d cycles after delivery", solve_cycles);
    end
  end

endmodule
