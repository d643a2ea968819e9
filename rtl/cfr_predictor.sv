// Composite peak predictor

module cfr_predictor
    import cfr_tables_pkg::*;
#(
    parameter int PASS = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     flush,

    input  logic                     x_tick,
    input  logic [63:0]              x_data,
    input  logic                     x_mark,
    input  logic [1:0][23:0]         freq,
    input  logic [1:0][23:0]         offset,

    output logic                     c_valid,
    output logic [15:0]              c_index,
    output logic [15:0]              c_mag,
    output logic signed [12:0]       c_re,
    output logic signed [12:0]       c_im,
    output logic [1:0][9:0]          c_th,
    output logic                     c_mark
);

    localparam int TAPS = TAPS_PER_PHASE;
    localparam int DIGITS = 7;
    localparam int CHANNELS = 4;
    localparam int MARK_DELAY = 6;

    typedef logic [TAPS-1:0][DIGITS-1:0][7:0] select_t;

    // Coefficient of tap k in phase p
    function automatic logic signed [12:0] coefficient(int k, int p);
        return H[PHASES * k + p];
    endfunction

    // Radix-4 Booth digit d of a coefficient as {negative, two, one}
    function automatic logic [2:0] booth_digit(logic signed [12:0] value, int d);
        logic [14:0] extended;
        logic [2:0]  triple;
        extended = {value[12], value, 1'b0};
        triple = extended[2*d +: 3];
        case (triple)
            3'b001, 3'b010: return 3'b001;
            3'b011:         return 3'b010;
            3'b100:         return 3'b110;
            3'b101, 3'b110: return 3'b101;
            default:        return 3'b000;
        endcase
    endfunction

    // Phase masks of one Booth select line for every tap and digit
    function automatic select_t booth_select(logic [1:0] line);
        select_t masks;
        for (int k = 0; k < TAPS; k++) begin
            for (int d = 0; d < DIGITS; d++) begin
                for (int p = 0; p < PHASES; p++) begin
                    masks[k][d][p] = booth_digit(coefficient(k, p), d)[line];
                end
            end
        end
        return masks;
    endfunction

    // Accumulator width from the largest phase gain
    function automatic int accumulator_bits();
        int largest;
        int bits;
        largest = 0;
        for (int p = 0; p < PHASES; p++) begin
            int gain;
            gain = 0;
            for (int k = 0; k < TAPS; k++) begin
                gain += (coefficient(k, p) < 0) ? -int'(coefficient(k, p)) : int'(coefficient(k, p));
            end
            largest = (gain > largest) ? gain : largest;
        end
        bits = 1;
        while ((1 << (bits - 1)) <= largest * 2048 + 1024) begin
            bits++;
        end
        return bits;
    endfunction

    localparam select_t SELECT_ONE = booth_select(0);
    localparam select_t SELECT_TWO = booth_select(1);
    localparam select_t SELECT_NEGATIVE = booth_select(2);
    localparam int ACC_BITS = accumulator_bits();

    // Sum of the sign-bit offsets of every used row and the rounding half
    function automatic logic [ACC_BITS-1:0] row_constant();
        logic [ACC_BITS-1:0] total;
        total = ACC_BITS'(1024);
        for (int k = 0; k < TAPS; k++) begin
            for (int d = 0; d < DIGITS; d++) begin
                if ((SELECT_ONE[k][d] | SELECT_TWO[k][d]) != 8'd0) begin
                    total -= ACC_BITS'(64'd1 << (13 + 2 * d));
                end
            end
        end
        return total;
    endfunction

    localparam logic [ACC_BITS-1:0] ROW_CONSTANT = row_constant();

    typedef logic [255:0][10:0] octant_t;

    // Sine and cosine over one octant of the table
    function automatic octant_t octant(int shift);
        octant_t table_values;
        table_values = '0;
        for (int i = 0; i <= 128; i++) begin
            table_values[i] = 11'(SIN[shift == 0 ? i : 256 - i]);
        end
        return table_values;
    endfunction

    localparam octant_t SINE_OCTANT = octant(0);
    localparam octant_t COSINE_OCTANT = octant(1);

    logic clear;
    assign clear = !rst_n || flush;

    // Input rounding to 12 bits
    logic signed [11:0] rounded [CHANNELS];

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            logic [15:0] word;
            logic        round_up;
            word = x_data[16*ch +: 16];
            round_up = word[3] && (word[4] || word[2:0] != 3'd0);
            if (word[15:4] == 12'h7ff) begin
                rounded[ch] = 12'sh7ff;
            end else begin
                rounded[ch] = signed'(word[15:4] + 12'(round_up));
            end
        end
    end

    // Sample history
    logic signed [11:0] history [TAPS][CHANNELS];

    always_ff @(posedge clk) begin
        if (x_tick) begin
            history[0] <= rounded;
            for (int k = 1; k < TAPS; k++) begin
                history[k] <= history[k-1];
            end
        end
    end

    // Sample presence, marks and phase
    logic [TAPS-1:0]     present;
    logic [MARK_DELAY:0] marks;
    logic [2:0]          phase;

    always_ff @(posedge clk) begin
        if (clear) begin
            present <= '0;
            marks <= '0;
        end else if (x_tick) begin
            present <= {present[TAPS-2:0], 1'b1};
            marks <= {marks[MARK_DELAY-1:0], x_mark};
        end
    end

    always_ff @(posedge clk) begin
        if (clear || x_tick) begin
            phase <= '0;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // Booth selects, shared by the four channels
    logic [TAPS-1:0][DIGITS-1:0] select_one;
    logic [TAPS-1:0][DIGITS-1:0] select_two;
    logic [TAPS-1:0][DIGITS-1:0] select_negative;

    always_comb begin
        for (int k = 0; k < TAPS; k++) begin
            for (int d = 0; d < DIGITS; d++) begin
                select_one[k][d] = SELECT_ONE[k][d][phase] && present[k];
                select_two[k][d] = SELECT_TWO[k][d][phase] && present[k];
                select_negative[k][d] = SELECT_NEGATIVE[k][d][phase] && present[k];
            end
        end
    end

    // Interpolate all four channels
    logic [ACC_BITS-1:0] accumulator [CHANNELS];

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            accumulator[ch] = ROW_CONSTANT;
            for (int k = 0; k < TAPS; k++) begin
                for (int d = 0; d < DIGITS; d++) begin
                    if ((SELECT_ONE[k][d] | SELECT_TWO[k][d]) != 8'd0) begin
                        logic [12:0] partial;
                        logic [13:0] row;
                        partial = ({13{select_one[k][d]}} & 13'(history[k][ch]))
                                | ({13{select_two[k][d]}} & {history[k][ch], 1'b0});
                        row = {partial[12], partial} ^ {14{select_negative[k][d]}};
                        accumulator[ch] += ACC_BITS'({!row[13], row[12:0]}) << (2 * d);
                        accumulator[ch] += ACC_BITS'(select_negative[k][d]) << (2 * d);
                    end
                end
            end
        end
    end

    // Stage 2: round the interpolator, look up the rotation
    logic                      s2_valid;
    logic                      s2_mark;
    logic [ACC_BITS-1:0]       s2_accumulator [CHANNELS];
    logic [1:0][23:0]          s2_theta;
    logic [1:0][23:0]          nco_freq;

    logic nco_on;
    logic nco_load;
    logic nco_mark;

    assign nco_on = present[MARK_DELAY];
    assign nco_mark = phase == 3'd0 && marks[MARK_DELAY];
    assign nco_load = phase == 3'd0 && present[MARK_DELAY] && (!present[MARK_DELAY+1] || marks[MARK_DELAY]);

    always_ff @(posedge clk) begin
        if (clear) begin
            s2_valid <= 1'b0;
            s2_mark <= 1'b0;
        end else begin
            s2_valid <= present[0];
            s2_mark <= nco_mark;
        end
    end

    always_ff @(posedge clk) begin
        s2_accumulator <= accumulator;
    end

    // Step each carrier's NCO by one composite sample
    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            if (clear || !nco_on) begin
                s2_theta[c] <= '0;
            end else if (nco_load) begin
                s2_theta[c] <= offset[c];
            end else begin
                s2_theta[c] <= s2_theta[c] + nco_freq[c];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            nco_freq <= '0;
        end else if (nco_load) begin
            nco_freq <= freq;
        end
    end

    logic signed [11:0] interpolated [CHANNELS];

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            logic signed [ACC_BITS-12:0] whole;
            logic                        tie;
            whole = signed'(s2_accumulator[ch][ACC_BITS-1:11]);
            tie = s2_accumulator[ch][10:0] == 11'd0;
            whole[0] = whole[0] && !tie;
            if (whole > 2047) begin
                interpolated[ch] = 12'sd2047;
            end else if (whole < -2048) begin
                interpolated[ch] = -12'sd2048;
            end else begin
                interpolated[ch] = 12'(whole);
            end
        end
    end

    // Fold each phase to one octant of the sine table
    logic [1:0][9:0]  s2_angle;
    logic [1:0][10:0] sine;
    logic [1:0][10:0] cosine;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic [7:0]  fraction;
            logic [7:0]  index;
            logic [10:0] low;
            logic [10:0] high;
            s2_angle[c] = s2_theta[c][23:14];
            fraction = s2_angle[c][7:0];
            index = fraction[7] ? 8'd0 - fraction : fraction;
            low = SINE_OCTANT[index];
            high = COSINE_OCTANT[index];
            sine[c] = fraction[7] ? high : low;
            cosine[c] = fraction[7] ? low : high;
        end
    end

    // Stage 3: rotate each carrier
    logic                      s3_valid;
    logic                      s3_mark;
    logic signed [11:0]        s3_y [CHANNELS];
    logic [1:0][10:0]          s3_sine;
    logic [1:0][10:0]          s3_cosine;
    logic [1:0][1:0]           s3_quadrant;
    logic [1:0][9:0]           s3_angle;

    always_ff @(posedge clk) begin
        if (clear) begin
            s3_valid <= 1'b0;
            s3_mark <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_mark <= s2_mark;
        end
    end

    always_ff @(posedge clk) begin
        s3_y <= interpolated;
        s3_sine <= sine;
        s3_cosine <= cosine;
        for (int c = 0; c < 2; c++) begin
            s3_quadrant[c] <= s2_angle[c][9:8];
        end
        s3_angle <= s2_angle;
    end

    // The table value is j^q (cos + j sin) of the octant. Rotate by j^q with
    // inverted operands and add the missing one times the multiplier back as
    // an extra row, so that no negation sits ahead of the products.
    logic [23:0] rotated_re [2];
    logic [23:0] rotated_im [2];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic signed [11:0] first;
            logic signed [11:0] second;
            logic               negate_first;
            logic               negate_second_re;
            logic signed [11:0] first_in;
            logic signed [11:0] second_re;
            logic signed [11:0] second_im;
            logic signed [12:0] cosine_value;
            logic signed [12:0] sine_value;
            first = s3_quadrant[c][0] ? s3_y[2*c+1] : s3_y[2*c];
            second = s3_quadrant[c][0] ? s3_y[2*c] : s3_y[2*c+1];
            negate_first = s3_quadrant[c][1] ^ s3_quadrant[c][0];
            negate_second_re = !s3_quadrant[c][1];
            first_in = first ^ {12{negate_first}};
            second_re = second ^ {12{negate_second_re}};
            second_im = second ^ {12{!negate_second_re}};
            cosine_value = signed'({2'b00, s3_cosine[c]});
            sine_value = signed'({2'b00, s3_sine[c]});
            rotated_re[c] = 24'(first_in * cosine_value)
                          + 24'(second_re * sine_value)
                          + 24'({13{negate_first}} & 13'(s3_cosine[c]))
                          + 24'({13{negate_second_re}} & 13'(s3_sine[c]))
                          + 24'd1024;
            rotated_im[c] = 24'(first_in * sine_value)
                          + 24'(second_im * cosine_value)
                          + 24'({13{negate_first}} & 13'(s3_sine[c]))
                          + 24'({13{!negate_second_re}} & 13'(s3_cosine[c]))
                          + 24'd1024;
        end
    end

    // Stage 4: round each carrier, sum the carriers
    logic                      s4_valid;
    logic                      s4_mark;
    logic [23:0]               s4_rotated [CHANNELS];
    logic [1:0][9:0]           s4_angle;

    always_ff @(posedge clk) begin
        if (clear) begin
            s4_valid <= 1'b0;
            s4_mark <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_mark <= s3_mark;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            s4_rotated[2*c] <= rotated_re[c];
            s4_rotated[2*c+1] <= rotated_im[c];
        end
        s4_angle <= s3_angle;
    end

    logic signed [11:0] carrier [CHANNELS];
    logic signed [12:0] sum_re;
    logic signed [12:0] sum_im;

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            logic signed [12:0] whole;
            logic               tie;
            whole = signed'(s4_rotated[ch][23:11]);
            tie = s4_rotated[ch][10:0] == 11'd0;
            whole[0] = whole[0] && !tie;
            if (whole > 2047) begin
                carrier[ch] = 12'sd2047;
            end else if (whole < -2048) begin
                carrier[ch] = -12'sd2048;
            end else begin
                carrier[ch] = 12'(whole);
            end
        end
        sum_re = 13'(carrier[0]) + 13'(carrier[2]);
        sum_im = 13'(carrier[1]) + 13'(carrier[3]);
    end

    // Stage 5: magnitude squared
    logic                      s5_valid;
    logic                      s5_mark;
    logic signed [12:0]        s5_re;
    logic signed [12:0]        s5_im;
    logic [1:0][9:0]           s5_angle;

    always_ff @(posedge clk) begin
        if (clear) begin
            s5_valid <= 1'b0;
            s5_mark <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s5_mark <= s4_mark;
        end
    end

    always_ff @(posedge clk) begin
        s5_re <= sum_re;
        s5_im <= sum_im;
        s5_angle <= s4_angle;
    end

    // The largest square sum is 2^25, so the 16-bit result never saturates.
    logic [25:0] power;
    logic [15:0] magnitude;

    always_comb begin
        logic tie;
        power = 26'(s5_re * s5_re) + 26'(s5_im * s5_im) + 26'd512;
        tie = power[9:0] == 10'd0;
        magnitude = {power[25:11], power[10] && !tie};
    end

    // Output register
    always_ff @(posedge clk) begin
        if (clear) begin
            c_valid <= 1'b0;
            c_mark <= 1'b0;
            c_index <= '1;
        end else begin
            c_valid <= s5_valid;
            c_mark <= s5_mark;
            if (s5_valid) begin
                c_index <= c_index + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        c_mag <= magnitude;
        c_re <= s5_re;
        c_im <= s5_im;
        c_th <= s5_angle;
    end

endmodule
