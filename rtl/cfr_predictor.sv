// Composite peak predictor

module cfr_predictor
    import cfr_tables_pkg::*;
#(
    parameter int PASS = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     flush,
    input  logic                     scan_en,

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
    localparam int SLOTS = TAPS / 2;
    localparam int DIGITS = 7;
    localparam int CHANNELS = 4;
    localparam int MARK_DELAY = 6;
    localparam int COPIES = 2;

    typedef logic [SLOTS-1:0][DIGITS-1:0][7:0] select_t;

    // Tap k of phase p
    function automatic int tap(int k, int p);
        return int'(H[PHASES * k + p]);
    endfunction

    // Coefficient of one slot in the job of cycle q. Phases p and 8 - p share
    // mirrored taps, so each pair is found from the sum (odd q) and the
    // difference (even q) of the folded samples. The job at q = 7 gives phase
    // 4, doubled to match the pairs.
    function automatic int job_coefficient(int slot, int q);
        int pair;
        pair = (q + 1) / 2;
        if (q == 0) begin
            return 0;
        end else if (q == 7) begin
            return 2 * tap(slot, 4);
        end else if (q % 2 == 1) begin
            return tap(slot, pair) + tap(TAPS - 1 - slot, pair);
        end else begin
            return tap(slot, pair) - tap(TAPS - 1 - slot, pair);
        end
    endfunction

    // Radix-4 Booth digit d of a coefficient as {negative, two, one}
    function automatic logic [2:0] booth_digit(logic [14:0] value, int d);
        logic [15:0] extended;
        logic [2:0]  triple;
        extended = {value[14:0], 1'b0};
        triple = extended[2*d +: 3];
        case (triple)
            3'b001, 3'b010: return 3'b001;
            3'b011:         return 3'b010;
            3'b100:         return 3'b110;
            3'b101, 3'b110: return 3'b101;
            default:        return 3'b000;
        endcase
    endfunction

    // Cycle masks of one Booth select line for every slot and digit
    function automatic select_t booth_select(logic [1:0] line);
        select_t masks;
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int d = 0; d < DIGITS; d++) begin
                for (int q = 0; q < PHASES; q++) begin
                    masks[slot][d][q] = booth_digit(15'(job_coefficient(slot, q)), d)[line];
                end
            end
        end
        return masks;
    endfunction

    // Engine width from the largest phase gain, with one bit for the doubling
    function automatic int engine_bits();
        int largest;
        int bits;
        largest = 0;
        for (int p = 0; p < PHASES; p++) begin
            int gain;
            gain = 0;
            for (int k = 0; k < TAPS; k++) begin
                gain += (tap(k, p) < 0) ? -tap(k, p) : tap(k, p);
            end
            largest = (gain > largest) ? gain : largest;
        end
        bits = 1;
        while ((1 << (bits - 1)) <= 2 * 2048 * largest + 2048) begin
            bits++;
        end
        return bits;
    endfunction

    // The folding needs a mirror-symmetric prototype whose phase 0 is a pure delay
    function automatic logic table_fits();
        logic fits;
        fits = tap(TAPS / 2, 0) == 2048;
        for (int j = 1; j < PHASES * TAPS; j++) begin
            fits &= tap(j / PHASES, j % PHASES) == tap((PHASES * TAPS - j) / PHASES, (PHASES * TAPS - j) % PHASES);
        end
        for (int k = 0; k < TAPS; k++) begin
            fits &= k == TAPS / 2 || tap(k, 0) == 0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int q = 0; q < PHASES; q++) begin
                fits &= job_coefficient(slot, q) >= -8192 && job_coefficient(slot, q) < 8192;
            end
        end
        return fits;
    endfunction

    localparam select_t SELECT_ONE = booth_select(2'd0);
    localparam select_t SELECT_TWO = booth_select(2'd1);
    localparam select_t SELECT_NEGATIVE = booth_select(2'd2);

    // Exclusive selects of the four nonzero digits. A negative digit of zero
    // magnitude adds nothing, so it needs no select of its own.
    localparam select_t SELECT_PLUS_ONE = SELECT_ONE & ~SELECT_NEGATIVE;
    localparam select_t SELECT_PLUS_TWO = SELECT_TWO & ~SELECT_NEGATIVE;
    localparam select_t SELECT_MINUS_ONE = SELECT_ONE & SELECT_NEGATIVE;
    localparam select_t SELECT_MINUS_TWO = SELECT_TWO & SELECT_NEGATIVE;
    localparam int ENGINE_BITS = engine_bits();

    // Rows of the engine
    function automatic logic digit_used(int slot, int d);
        return (SELECT_ONE[slot][d] | SELECT_TWO[slot][d]) != 8'd0;
    endfunction

    // Position of a slot's digit among the rows, d = DIGITS for its negation row
    function automatic int row_index(int slot, int d);
        int index;
        index = 0;
        for (int s = 0; s < SLOTS; s++) begin
            for (int k = 0; k <= DIGITS; k++) begin
                if (s == slot && k == d) begin
                    return index;
                end
                if (k == DIGITS || digit_used(s, k)) begin
                    index++;
                end
            end
        end
        return index;
    endfunction

    localparam int ROWS = row_index(SLOTS, 0);

    // Phase masks of the select lines
    typedef logic [PHASES-1:0] mask_t;
    typedef mask_t [4*SLOTS*DIGITS-1:0] mask_list_t;

    // Phase mask of one select line, numbered by line, slot and digit
    function automatic mask_t line_mask(int index);
        int slot;
        int d;
        slot = (index / DIGITS) % SLOTS;
        d = index % DIGITS;
        case (index / (SLOTS * DIGITS))
            0:       return SELECT_PLUS_ONE[slot][d];
            1:       return SELECT_PLUS_TWO[slot][d];
            2:       return SELECT_MINUS_ONE[slot][d];
            default: return SELECT_MINUS_TWO[slot][d];
        endcase
    endfunction

    // Lines with the same mask share one decode register
    function automatic mask_list_t distinct_masks();
        mask_list_t list;
        int         count;
        list = '0;
        count = 0;
        for (int index = 0; index < 4 * SLOTS * DIGITS; index++) begin
            logic found;
            found = line_mask(index) == '0;
            for (int i = 0; i < count; i++) begin
                found |= list[i] == line_mask(index);
            end
            if (!found) begin
                list[count] = line_mask(index);
                count++;
            end
        end
        return list;
    endfunction

    localparam mask_list_t MASKS = distinct_masks();

    // Decode register of a mask, -1 for a line that is never selected
    function automatic int mask_position(mask_t mask);
        for (int i = 0; i < 4 * SLOTS * DIGITS; i++) begin
            if (mask != '0 && MASKS[i] == mask) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic int mask_count();
        int count;
        count = 0;
        for (int i = 0; i < 4 * SLOTS * DIGITS; i++) begin
            count += MASKS[i] != '0;
        end
        return count;
    endfunction

    localparam int MASK_COUNT = mask_count();

    localparam logic TABLE_FITS = table_fits();

    // Sum of the sign-bit offsets of every used row
    function automatic logic [ENGINE_BITS-1:0] row_constant();
        logic [ENGINE_BITS-1:0] total;
        total = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int d = 0; d < DIGITS; d++) begin
                if ((SELECT_ONE[slot][d] | SELECT_TWO[slot][d]) != 8'd0) begin
                    total -= ENGINE_BITS'(64'd1 << (14 + 2 * d));
                end
            end
        end
        return total;
    endfunction

    localparam logic [ENGINE_BITS-1:0] ROW_CONSTANT = row_constant();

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
    logic               history_clk;

    cfr_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (x_tick),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history[0] <= rounded;
        for (int k = 1; k < TAPS; k++) begin
            history[k] <= history[k-1];
        end
    end

    // Sample presence, marks and cycle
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

    // Decode the engine's controls from the next phase
    logic [2:0]            phase_next;
    logic [MASK_COUNT-1:0] decoded [COPIES];
    logic                  fold_difference;
    logic                  add_sum;
    logic                  add_half;

    assign phase_next = (clear || x_tick) ? 3'd0 : phase + 3'd1;

    always_ff @(posedge clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
            for (int i = 0; i < MASK_COUNT; i++) begin
                decoded[copy][i] <= MASKS[i][phase_next];
            end
        end
        fold_difference <= phase_next == 3'd1 || phase_next == 3'd3 || phase_next == 3'd5;
        add_sum <= phase_next == 3'd2 || phase_next == 3'd4 || phase_next == 3'd6;
        add_half <= phase_next == 3'd2 || phase_next == 3'd4 || phase_next == 3'd6 || phase_next == 3'd7;
    end

    // Check the prototype and the tick cadence
    // The cadence check passes while rst_n four edges back is low, because rst_n carries
    // the reset synchronizer's start value for the first four edges, where $past gives 0.
    always_ff @(posedge clk) begin
        if (!clear) begin
            assert (TABLE_FITS);
            assert (!$past(rst_n, 4) || !(x_tick && present[0]) || phase == 3'd7);
        end
    end

    // Fold the history for the next job
    logic signed [12:0] folded [SLOTS][CHANNELS];

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int ch = 0; ch < CHANNELS; ch++) begin
                logic signed [11:0] sample;
                logic signed [11:0] mirror;
                sample = present[slot] ? history[slot][ch] : 12'sd0;
                mirror = present[TAPS-1-slot] ? history[TAPS-1-slot][ch] : 12'sd0;
                if (fold_difference) begin
                    folded[slot][ch] <= 13'(sample) - 13'(mirror);
                end else begin
                    folded[slot][ch] <= 13'(sample) + 13'(mirror);
                end
            end
        end
    end

    // Booth selects. Each copy of the decode serves two channels, to keep the
    // fanout low. An absent sample is already zero in the fold, so the selects
    // need not look at the presence.
    logic [CHANNELS-1:0][SLOTS-1:0][DIGITS-1:0] select_plus_one;
    logic [CHANNELS-1:0][SLOTS-1:0][DIGITS-1:0] select_plus_two;
    logic [CHANNELS-1:0][SLOTS-1:0][DIGITS-1:0] select_minus_one;
    logic [CHANNELS-1:0][SLOTS-1:0][DIGITS-1:0] select_minus_two;

    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
        localparam int COPY = ch * COPIES / CHANNELS;

        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
            for (genvar d = 0; d < DIGITS; d++) begin : g_digit
                localparam int PLUS_ONE = mask_position(SELECT_PLUS_ONE[slot][d]);
                localparam int PLUS_TWO = mask_position(SELECT_PLUS_TWO[slot][d]);
                localparam int MINUS_ONE = mask_position(SELECT_MINUS_ONE[slot][d]);
                localparam int MINUS_TWO = mask_position(SELECT_MINUS_TWO[slot][d]);

                assign select_plus_one[ch][slot][d] = PLUS_ONE >= 0 && decoded[COPY][PLUS_ONE < 0 ? 0 : PLUS_ONE];
                assign select_plus_two[ch][slot][d] = PLUS_TWO >= 0 && decoded[COPY][PLUS_TWO < 0 ? 0 : PLUS_TWO];
                assign select_minus_one[ch][slot][d] = MINUS_ONE >= 0 && decoded[COPY][MINUS_ONE < 0 ? 0 : MINUS_ONE];
                assign select_minus_two[ch][slot][d] = MINUS_TWO >= 0 && decoded[COPY][MINUS_TWO < 0 ? 0 : MINUS_TWO];
            end
        end
    end

    // Run one job on all four channels. A difference job also adds the sum
    // job before it, and both give twice the accumulator plus the rounding half.
    logic [ENGINE_BITS-1:0] engine [CHANNELS];
    logic [ENGINE_BITS-1:0] pair_sum [CHANNELS];
    logic [ENGINE_BITS-1:0] pair_total [CHANNELS];

    // Gather the negation bits of each slot in one row
    logic [CHANNELS-1:0][SLOTS-1:0][ENGINE_BITS-1:0] negatives;

    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int ch = 0; ch < CHANNELS; ch++) begin
                negatives[ch][slot] = '0;
                for (int d = 0; d < DIGITS; d++) begin
                    negatives[ch][slot][2*d] = select_minus_one[ch][slot][d] || select_minus_two[ch][slot][d];
                end
            end
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
            negatives[ch][0][11] = add_half;
        end
    end

    // Form the rows of every slot
    logic [ENGINE_BITS-1:0] rows [CHANNELS][ROWS];

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                rows[ch][row_index(slot, DIGITS)] = negatives[ch][slot];
                for (int d = 0; d < DIGITS; d++) begin
                    if (digit_used(slot, d)) begin
                        logic [14:0] single;
                        logic [14:0] double;
                        logic [14:0] row;
                        single = 15'(folded[slot][ch]);
                        double = {single[13:0], 1'b0};
                        row = ({15{select_plus_one[ch][slot][d]}} & single)
                            | ({15{select_plus_two[ch][slot][d]}} & double)
                            | ({15{select_minus_one[ch][slot][d]}} & ~single)
                            | ({15{select_minus_two[ch][slot][d]}} & ~double);
                        rows[ch][row_index(slot, d)] = ENGINE_BITS'({!row[14], row[13:0]}) << (2 * d);
                    end
                end
            end
        end
    end

    // Compress the rows three to two ahead of the sum. Synthesis builds at most
    // 29 rows into one tree and chains the others in front of it.
    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            engine[ch] = ROW_CONSTANT + (pair_sum[ch] & {ENGINE_BITS{add_sum}});
            for (int t = 0; t < ROWS / 3; t++) begin
                logic [ENGINE_BITS-1:0] first;
                logic [ENGINE_BITS-1:0] second;
                logic [ENGINE_BITS-1:0] third;
                first = rows[ch][3*t];
                second = rows[ch][3*t+1];
                third = rows[ch][3*t+2];
                engine[ch] = engine[ch] + (first ^ second ^ third);
                engine[ch] = engine[ch] + (((first & second) | (first & third) | (second & third)) << 1);
            end
            for (int r = ROWS / 3 * 3; r < ROWS; r++) begin
                engine[ch] = engine[ch] + rows[ch][r];
            end
        end
    end

    logic sum_clk;

    cfr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (phase == 3'd1 || phase == 3'd3 || phase == 3'd5),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        pair_sum <= engine;
    end

    always_ff @(posedge clk) begin
        pair_total <= engine;
    end

    // Round both phases of a pair
    logic signed [11:0] low_phase [CHANNELS];
    logic signed [11:0] high_phase [CHANNELS];

    function automatic logic signed [11:0] round_engine(logic [ENGINE_BITS-1:0] value);
        logic signed [ENGINE_BITS-13:0] whole;
        whole = signed'(value[ENGINE_BITS-1:12]);
        whole[0] = whole[0] && value[11:0] != 12'd0;
        if (whole > 2047) begin
            return 12'sd2047;
        end else if (whole < -2048) begin
            return -12'sd2048;
        end else begin
            return 12'(whole);
        end
    endfunction

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            logic [ENGINE_BITS-1:0] difference;
            difference = {pair_sum[ch][ENGINE_BITS-2:0], 1'b0} - pair_total[ch] + ENGINE_BITS'(4096);
            low_phase[ch] = round_engine(pair_total[ch]);
            high_phase[ch] = round_engine(difference);
        end
    end

    // Hold each phase until its turn
    logic signed [11:0] held_low [CHANNELS];
    logic signed [11:0] held_fifth [CHANNELS];
    logic signed [11:0] held_sixth [CHANNELS];
    logic signed [11:0] held_seventh [CHANNELS];
    logic               low_clk;
    logic               fifth_clk;
    logic               sixth_clk;
    logic               seventh_clk;

    cfr_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (phase == 3'd3 || phase == 3'd5),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    cfr_clock_gate u_fifth_gate (
        .clk         (clk),
        .enable      (phase == 3'd7),
        .test_enable (scan_en),
        .gated_clk   (fifth_clk)
    );

    cfr_clock_gate u_sixth_gate (
        .clk         (clk),
        .enable      (phase == 3'd5),
        .test_enable (scan_en),
        .gated_clk   (sixth_clk)
    );

    cfr_clock_gate u_seventh_gate (
        .clk         (clk),
        .enable      (phase == 3'd3),
        .test_enable (scan_en),
        .gated_clk   (seventh_clk)
    );

    always_ff @(posedge low_clk) begin
        held_low <= low_phase;
    end

    always_ff @(posedge fifth_clk) begin
        held_fifth <= high_phase;
    end

    always_ff @(posedge sixth_clk) begin
        held_sixth <= high_phase;
    end

    always_ff @(posedge seventh_clk) begin
        held_seventh <= high_phase;
    end

    logic signed [11:0] interpolated [CHANNELS];

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            case (phase)
                3'd4:          interpolated[ch] = present[TAPS/2] ? history[TAPS/2][ch] : 12'sd0;
                3'd5, 3'd6:    interpolated[ch] = held_low[ch];
                3'd7, 3'd0:    interpolated[ch] = low_phase[ch];
                3'd1:          interpolated[ch] = held_fifth[ch];
                3'd2:          interpolated[ch] = held_sixth[ch];
                default:       interpolated[ch] = held_seventh[ch];
            endcase
        end
    end

    // Step each carrier's NCO one cycle ahead of the composite it serves. A
    // flush loads the committed offset, which stands until tau = 0.
    logic             nco_active;
    logic [1:0][23:0] nco_theta;
    logic [1:0][23:0] nco_freq;
    logic             emit_valid;
    logic             emit_mark;
    logic             sample_start;

    logic             nco_load;
    logic             freq_clk;

    assign sample_start = phase == 3'd3 && present[0];
    assign nco_load = sample_start && present[MARK_DELAY] && marks[MARK_DELAY];

    cfr_clock_gate u_freq_gate (
        .clk         (clk),
        .enable      (!rst_n || flush || nco_load),
        .test_enable (scan_en),
        .gated_clk   (freq_clk)
    );

    always_ff @(posedge freq_clk) begin
        if (!rst_n) begin
            nco_freq <= '0;
        end else begin
            nco_freq <= freq;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nco_theta <= '0;
        end else if (flush || nco_load) begin
            nco_theta <= offset;
        end else if (nco_active) begin
            for (int c = 0; c < 2; c++) begin
                nco_theta[c] <= nco_theta[c] + nco_freq[c];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            nco_active <= 1'b0;
            emit_valid <= 1'b0;
            emit_mark <= 1'b0;
        end else begin
            if (sample_start) begin
                nco_active <= present[MARK_DELAY];
                emit_valid <= 1'b1;
            end
            emit_mark <= sample_start && present[MARK_DELAY] && marks[MARK_DELAY];
        end
    end

    // Fold each phase to one octant of the sine table
    logic [1:0][9:0]  angle;
    logic [1:0][10:0] sine;
    logic [1:0][10:0] cosine;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic [7:0]  fraction;
            logic [7:0]  index;
            logic [10:0] low;
            logic [10:0] high;
            angle[c] = nco_active ? nco_theta[c][23:14] : 10'd0;
            fraction = angle[c][7:0];
            index = fraction[7] ? 8'd0 - fraction : fraction;
            low = SINE_OCTANT[index];
            high = COSINE_OCTANT[index];
            sine[c] = fraction[7] ? high : low;
            cosine[c] = fraction[7] ? low : high;
        end
    end

    // Rotate the operands by the quadrant ahead of the products. The table
    // entry of quadrant q is j^q times its first-quadrant value, so the samples
    // are swapped and negated instead. The negation is whole here, where the
    // interpolator leaves time, to keep correction rows out of the products.
    logic [1:0][12:0]        operand_first;
    logic [1:0][12:0]        operand_second;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic [1:0]         quadrant;
            logic signed [12:0] first;
            logic signed [12:0] second;
            quadrant = angle[c][9:8];
            if (quadrant[0]) begin
                first = 13'(interpolated[2*c+1]);
                second = 13'(interpolated[2*c]);
            end else begin
                first = 13'(interpolated[2*c]);
                second = 13'(interpolated[2*c+1]);
            end
            operand_first[c] = (quadrant[1] ^ quadrant[0]) ? -first : first;
            operand_second[c] = quadrant[1] ? second : -second;
        end
    end

    // Rotate each carrier
    logic                    rotate_valid;
    logic                    rotate_mark;
    logic [1:0][12:0]        rotate_first;
    logic [1:0][12:0]        rotate_second;
    logic [1:0][10:0]        rotate_sine;
    logic [1:0][10:0]        rotate_cosine;
    logic [1:0][9:0]         rotate_angle;

    always_ff @(posedge clk) begin
        if (clear) begin
            rotate_valid <= 1'b0;
            rotate_mark <= 1'b0;
        end else begin
            rotate_valid <= emit_valid;
            rotate_mark <= emit_mark;
        end
    end

    always_ff @(posedge clk) begin
        rotate_first <= operand_first;
        rotate_second <= operand_second;
        rotate_sine <= sine;
        rotate_cosine <= cosine;
        rotate_angle <= angle;
    end

    // The imaginary part takes the second operand with the opposite sign.
    logic [23:0] rotated_re [2];
    logic [23:0] rotated_im [2];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic signed [12:0] cosine_value;
            logic signed [12:0] sine_value;
            cosine_value = signed'({2'b00, rotate_cosine[c]});
            sine_value = signed'({2'b00, rotate_sine[c]});
            rotated_re[c] = 24'(signed'(rotate_first[c]) * cosine_value)
                          + 24'(signed'(rotate_second[c]) * sine_value)
                          + 24'd1024;
            rotated_im[c] = 24'(signed'(rotate_first[c]) * sine_value)
                          - 24'(signed'(rotate_second[c]) * cosine_value)
                          + 24'd1024;
        end
    end

    // Round each carrier and sum the carriers
    logic                      carrier_valid;
    logic                      carrier_mark;
    logic [23:0]               rotated [CHANNELS];
    logic [1:0][9:0]           carrier_angle;

    always_ff @(posedge clk) begin
        if (clear) begin
            carrier_valid <= 1'b0;
            carrier_mark <= 1'b0;
        end else begin
            carrier_valid <= rotate_valid;
            carrier_mark <= rotate_mark;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            rotated[2*c] <= rotated_re[c];
            rotated[2*c+1] <= rotated_im[c];
        end
        carrier_angle <= rotate_angle;
    end

    logic signed [11:0] carrier [CHANNELS];
    logic signed [12:0] sum_re;
    logic signed [12:0] sum_im;

    always_comb begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            logic signed [12:0] whole;
            logic               tie;
            whole = signed'(rotated[ch][23:11]);
            tie = rotated[ch][10:0] == 11'd0;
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

    // Magnitude squared
    logic                      composite_valid;
    logic                      composite_mark;
    logic signed [12:0]        composite_re;
    logic signed [12:0]        composite_im;
    logic [1:0][9:0]           composite_angle;

    always_ff @(posedge clk) begin
        if (clear) begin
            composite_valid <= 1'b0;
            composite_mark <= 1'b0;
        end else begin
            composite_valid <= carrier_valid;
            composite_mark <= carrier_mark;
        end
    end

    always_ff @(posedge clk) begin
        composite_re <= sum_re;
        composite_im <= sum_im;
        composite_angle <= carrier_angle;
    end

    // The largest square sum is 2^25, so the 16-bit result never saturates.
    logic [25:0] power;
    logic [15:0] magnitude;

    always_comb begin
        logic tie;
        power = 26'(composite_re * composite_re) + 26'(composite_im * composite_im) + 26'd512;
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
            c_valid <= composite_valid;
            c_mark <= composite_mark;
            if (composite_valid) begin
                c_index <= c_index + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        c_mag <= magnitude;
        c_re <= composite_re;
        c_im <= composite_im;
        c_th <= composite_angle;
    end

endmodule
