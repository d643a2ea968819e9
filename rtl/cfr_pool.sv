// Pulse pool with booking

module cfr_pool #(
    parameter int POOL_SIZE = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     flush,
    input  logic                     scan_en,

    input  logic [15:0]              slot,
    input  logic [2:0]               ph,

    input  logic                     cl1_valid,
    input  logic [3:0]               cl1_entry_valid,
    input  logic [3:0][15:0]         cl1_mag,
    input  logic signed [3:0][12:0]  cl1_re,
    input  logic signed [3:0][12:0]  cl1_im,
    input  logic [3:0][15:0]         cl1_index,
    input  logic [3:0][1:0][9:0]     cl1_th,
    input  logic [3:0]               cl1_late,
    input  logic [15:0]              cl1_threshold_early,
    input  logic [15:0]              cl1_threshold_late,
    input  logic [13:0]              cl1_lambda,

    input  logic                     cl2_valid,
    input  logic [3:0]               cl2_entry_valid,
    input  logic [3:0][15:0]         cl2_mag,
    input  logic signed [3:0][12:0]  cl2_re,
    input  logic signed [3:0][12:0]  cl2_im,
    input  logic [3:0][15:0]         cl2_index,
    input  logic [3:0][1:0][9:0]     cl2_th,
    input  logic [3:0]               cl2_late,
    input  logic [15:0]              cl2_threshold_early,
    input  logic [15:0]              cl2_threshold_late,
    input  logic [13:0]              cl2_lambda,

    input  logic                     w_valid,
    input  logic [2:0]               w_gen,
    input  logic signed [1:0][17:0]  w_re,
    input  logic signed [1:0][17:0]  w_im,

    input  logic [1:0][31:0]         krn_rdata,

    output logic                     bk_valid,
    output logic [2:0]               bk_count,
    output logic                     bk_pass,
    output logic [3:0]               bk_age,
    output logic [3:0][15:0]         bk_threshold,
    output logic [13:0]              bk_lambda,
    output logic [3:0][15:0]         bk_mag,
    output logic signed [3:0][12:0]  bk_re,
    output logic signed [3:0][12:0]  bk_im,
    output logic [3:0][15:0]         bk_index,
    output logic [3:0][1:0][9:0]     bk_th,
    output logic [3:0][2:0]          bk_gen,

    output logic                     krn_ce,
    output logic [7:0]               krn_addr,

    output logic signed [1:0][20:0]  corr1_re,
    output logic signed [1:0][20:0]  corr1_im,
    output logic signed [1:0][20:0]  corr2_re,
    output logic signed [1:0][20:0]  corr2_im,

    output logic                     busy,
    output logic [2:0]               peaks1_add,
    output logic [2:0]               peaks2_add,
    output logic [2:0]               dropped_add
);

    import cfr_pkg::*;

    localparam int ENTRIES = 4;
    localparam int GENERATORS = 8;
    localparam logic [12:0] START_OFFSET1 = 13'(SLOT_OFFSET1 - 6 - PULSE_LEAD);
    localparam logic [12:0] START_OFFSET2 = 13'(SLOT_OFFSET2 - 6 - PULSE_LEAD);
    localparam logic [15:0] SAMPLE_START1 = 16'(SLOT_OFFSET1);
    localparam logic [15:0] SAMPLE_START2 = 16'(SLOT_OFFSET2);
    localparam logic [3:0]  BOOKING_AGE = 4'd5;

    // Capture the delivered cluster
    logic                     capture_valid;
    logic                     capture_pass;
    logic [3:0]               capture_entry_valid;
    logic [3:0][15:0]         capture_mag;
    logic signed [3:0][12:0]  capture_re;
    logic signed [3:0][12:0]  capture_im;
    logic [3:0][15:0]         capture_index;
    logic [3:0][1:0][9:0]     capture_th;
    logic [3:0]               capture_late;
    logic [15:0]              capture_threshold_early;
    logic [15:0]              capture_threshold_late;
    logic [13:0]              capture_lambda;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= cl1_valid || cl2_valid;
        end
    end

    // Gate the capture registers
    // The capture registers hold until the next delivery, 24 cycles or more later, so
    // the later booking stages index them instead of copying the entries.
    logic capture_clk;

    cfr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (cl1_valid || cl2_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (cl1_valid || cl2_valid) begin
            capture_pass <= cl2_valid;
            capture_entry_valid <= cl2_valid ? cl2_entry_valid : cl1_entry_valid;
            capture_mag <= cl2_valid ? cl2_mag : cl1_mag;
            capture_re <= cl2_valid ? cl2_re : cl1_re;
            capture_im <= cl2_valid ? cl2_im : cl1_im;
            capture_index <= cl2_valid ? cl2_index : cl1_index;
            capture_th <= cl2_valid ? cl2_th : cl1_th;
            capture_late <= cl2_valid ? cl2_late : cl1_late;
            capture_threshold_early <= cl2_valid ? cl2_threshold_early : cl1_threshold_early;
            capture_threshold_late <= cl2_valid ? cl2_threshold_late : cl1_threshold_late;
            capture_lambda <= cl2_valid ? cl2_lambda : cl1_lambda;
        end
    end

    // Place each pulse on the slot counter and rank the entries
    // The composite index wraps every 8192 samples, so the first slot is rebuilt
    // from its low 13 bits next to the slot counter, which is never far from it.
    // Its low 13 bits are those of the index, and only the top three bits need the
    // sign of the distance and the borrow of the subtraction.
    logic [3:0][15:0] start_now;
    logic [3:0][1:0]  rank_now;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            logic [12:0] start_low;
            logic [13:0] distance;
            start_low = capture_index[i][15:3] + (capture_pass ? START_OFFSET2 : START_OFFSET1);
            distance = {1'b0, start_low} - {1'b0, slot[12:0]};
            start_now[i] = {slot[15:13] + 3'(distance[13]) - 3'(distance[12]), start_low};
        end
    end

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            rank_now[i] = '0;
            for (int j = 0; j < ENTRIES; j++) begin
                if (j != i) begin
                    logic signed [6:0] index_difference;
                    logic              earlier;
                    index_difference = capture_index[j][6:0] - capture_index[i][6:0];
                    earlier = index_difference < 7'sd0;
                    if (capture_entry_valid[j]
                        && (capture_mag[j] > capture_mag[i] || (capture_mag[j] == capture_mag[i] && earlier))) begin
                        rank_now[i] = rank_now[i] + 2'd1;
                    end
                end
            end
        end
    end

    logic             ranked_valid;
    logic [3:0][15:0] ranked_start;
    logic [3:0][1:0]  ranked_rank;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            ranked_valid <= 1'b0;
        end else begin
            ranked_valid <= capture_valid;
        end
    end

    // Gate the ranked stage
    // Each booking stage is read only by the next stage, in that stage's valid cycle,
    // so its registers load only in the cycle in which their own input is valid.
    logic ranked_clk;

    cfr_clock_gate u_ranked_gate (
        .clk         (clk),
        .enable      (capture_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (ranked_clk)
    );

    always_ff @(posedge ranked_clk) begin
        ranked_start <= start_now;
        ranked_rank <= rank_now;
    end

    // Sort and find the generators that are free for each peak
    logic [GENERATORS-1:0]             generator_active;
    logic [GENERATORS-1:0][15:0]       generator_end;
    logic [3:0]                        sort_valid_now;
    logic [3:0][1:0]                   sort_entry_now;
    logic [3:0][15:0]                  sort_start_now;
    logic [3:0][GENERATORS-1:0]        sort_free_now;

    // Compare every entry with every generator before the sort, so that the
    // subtractions start from the ranked registers and only their results are sorted.
    logic [3:0][GENERATORS-1:0] entry_free;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int g = 0; g < GENERATORS; g++) begin
                logic [15:0] gap;
                gap = ranked_start[i] - generator_end[g];
                entry_free[i][g] = g < POOL_SIZE && (!generator_active[g] || (!gap[15] && gap != '0));
            end
        end
    end

    always_comb begin
        for (int k = 0; k < ENTRIES; k++) begin
            sort_valid_now[k] = 1'b0;
            sort_entry_now[k] = '0;
            sort_start_now[k] = '0;
            sort_free_now[k] = '0;
            for (int i = 0; i < ENTRIES; i++) begin
                if (capture_entry_valid[i] && ranked_rank[i] == 2'(k)) begin
                    sort_valid_now[k] = 1'b1;
                    sort_entry_now[k] = 2'(i);
                    sort_start_now[k] = ranked_start[i];
                    sort_free_now[k] = entry_free[i];
                end
            end
        end
    end

    logic                       sorted_valid;
    logic [3:0]                 sorted_entry_valid;
    logic [3:0][1:0]            sorted_entry;
    logic [3:0][15:0]           sorted_start;
    logic [3:0][GENERATORS-1:0] sorted_free;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            sorted_valid <= 1'b0;
        end else begin
            sorted_valid <= ranked_valid;
        end
    end

    // Gate the sorted stage
    logic sorted_clk;

    cfr_clock_gate u_sorted_gate (
        .clk         (clk),
        .enable      (ranked_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sorted_clk)
    );

    always_ff @(posedge sorted_clk) begin
        sorted_entry_valid <= sort_valid_now;
        sorted_entry <= sort_entry_now;
        sorted_start <= sort_start_now;
        sorted_free <= sort_free_now;
    end

    // Give each peak, largest first, the lowest free generator
    logic [3:0][GENERATORS-1:0] pick;
    logic [3:0]                 picked;
    logic [3:0][2:0]            picked_generator;

    always_comb begin
        logic [GENERATORS-1:0] taken;
        taken = '0;
        for (int k = 0; k < ENTRIES; k++) begin
            logic [GENERATORS-1:0] candidates;
            candidates = sorted_free[k] & ~taken & {GENERATORS{sorted_valid && sorted_entry_valid[k]}};
            pick[k] = candidates & (~candidates + 1'b1);
            picked[k] = |candidates;
            picked_generator[k] = '0;
            for (int g = 0; g < GENERATORS; g++) begin
                if (pick[k][g]) begin
                    picked_generator[k] = 3'(g);
                end
            end
            taken = taken | pick[k];
        end
    end

    // Book the chosen generators
    logic [GENERATORS-1:0]       book;
    logic [GENERATORS-1:0][15:0] book_start;
    logic [GENERATORS-1:0][2:0]  book_phase;

    always_comb begin
        for (int g = 0; g < GENERATORS; g++) begin
            book[g] = 1'b0;
            book_start[g] = '0;
            book_phase[g] = '0;
            for (int k = 0; k < ENTRIES; k++) begin
                if (pick[k][g]) begin
                    book[g] = 1'b1;
                    book_start[g] = sorted_start[k];
                    book_phase[g] = capture_index[sorted_entry[k]][2:0];
                end
            end
        end
    end

    logic            chosen_valid;
    logic [3:0]      chosen;
    logic [3:0][1:0] chosen_entry;
    logic [3:0][2:0] chosen_generator;
    logic [2:0]      chosen_dropped;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            chosen_valid <= 1'b0;
        end else begin
            chosen_valid <= sorted_valid;
        end
    end

    // Gate the chosen stage
    logic chosen_clk;

    cfr_clock_gate u_chosen_gate (
        .clk         (clk),
        .enable      (sorted_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (chosen_clk)
    );

    always_ff @(posedge chosen_clk) begin
        chosen <= picked;
        chosen_entry <= sorted_entry;
        chosen_generator <= picked_generator;
        chosen_dropped <= 3'($countones(sorted_entry_valid)) - 3'($countones(picked));
    end

    // Pack the booked peaks for the solver
    logic [2:0] booked_count;
    assign booked_count = 3'($countones(chosen));

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            bk_valid <= 1'b0;
            bk_count <= '0;
            peaks1_add <= '0;
            peaks2_add <= '0;
            dropped_add <= '0;
        end else begin
            bk_valid <= chosen_valid && booked_count != '0;
            peaks1_add <= '0;
            peaks2_add <= '0;
            dropped_add <= '0;
            if (chosen_valid) begin
                bk_count <= booked_count;
                peaks1_add <= capture_pass ? 3'd0 : booked_count;
                peaks2_add <= capture_pass ? booked_count : 3'd0;
                dropped_add <= chosen_dropped;
            end
        end
    end

    // The solver takes the peaks in the bk_valid cycle, while the capture registers
    // still hold them, so only the order is registered here.
    logic [3:0][1:0] booked_entry;
    logic            booked_clk;

    // Gate the booked order
    cfr_clock_gate u_booked_gate (
        .clk         (clk),
        .enable      (chosen_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (booked_clk)
    );

    always_ff @(posedge booked_clk) begin
        if (chosen_valid) begin
            logic [1:0] position;
            position = '0;
            booked_entry <= '0;
            bk_gen <= '0;
            for (int k = 0; k < ENTRIES; k++) begin
                if (chosen[k]) begin
                    booked_entry[position] <= chosen_entry[k];
                    bk_gen[position] <= chosen_generator[k];
                    position = position + 2'd1;
                end
            end
        end
    end

    assign bk_pass = capture_pass;
    assign bk_age = BOOKING_AGE;
    assign bk_lambda = capture_lambda;

    always_comb begin
        for (int j = 0; j < ENTRIES; j++) begin
            bk_mag[j] = capture_mag[booked_entry[j]];
            bk_re[j] = capture_re[booked_entry[j]];
            bk_im[j] = capture_im[booked_entry[j]];
            bk_index[j] = capture_index[booked_entry[j]];
            bk_th[j] = capture_th[booked_entry[j]];
            bk_threshold[j] = capture_late[booked_entry[j]] ? capture_threshold_late : capture_threshold_early;
        end
    end

    // Generators
    logic                                    evaluate_last;
    logic [15:0]                             evaluate_slot;
    logic [GENERATORS-1:0][1:0]              pulse_valid;
    logic [GENERATORS-1:0][1:0][15:0]        pulse_start;
    logic [GENERATORS-1:0][1:0][2:0]         pulse_phase;
    logic [GENERATORS-1:0][1:0]              pulse_pass;
    logic signed [GENERATORS-1:0][1:0][17:0] generator_re;
    logic signed [GENERATORS-1:0][1:0][17:0] generator_im;
    logic [GENERATORS-1:0]                   generator_loaded;

    // Register the slot that the next cycle evaluates, and the one after it
    // Generator 0 is evaluated at ph 7 for the slot after next, the others for the next slot.
    // The slot and the generator of the cycle after next are prepared from ph, which
    // steps by one a cycle; a lock or realignment breaks the step only while every
    // descriptor is empty or in the flush, whose cycle never reads the kernels.
    logic [15:0] evaluate_ahead;
    logic [2:0]  upcoming;

    assign evaluate_last = ph == 3'd5 || ph == 3'd6 || ph == 3'd7;

    always_ff @(posedge clk) begin
        evaluate_ahead <= slot + (evaluate_last ? 16'd2 : 16'd1);
        evaluate_slot <= evaluate_ahead;
        upcoming <= ph + 3'd3;
    end

    // Find the pulse of the generator whose turn comes next cycle
    // Generator upcoming is evaluated in the next cycle for evaluate_ahead, and its pulses
    // cannot change in between. A booking now goes into a descriptor that is not valid
    // yet, whose pulse starts at least three slots ahead, so it misses that slot anyway.
    // The distance is split at 32 slots, so that only equalities follow the subtraction.
    logic [10:0]      ahead_high_less;
    logic [1:0]       upcoming_covers;
    logic [1:0][4:0]  upcoming_tap;
    logic             upcoming_select;

    assign ahead_high_less = evaluate_ahead[15:5] - 11'd1;

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            logic [5:0] low;
            low = {1'b0, evaluate_ahead[4:0]} - {1'b0, pulse_start[upcoming][d][4:0]};
            upcoming_tap[d] = low[4:0];
            upcoming_covers[d] = pulse_valid[upcoming][d]
                                 && (low[5] ? ahead_high_less : evaluate_ahead[15:5]) == pulse_start[upcoming][d][15:5];
        end
    end

    assign upcoming_select = upcoming_covers[1];

    logic       turn_hit;
    logic       turn_select;
    logic [4:0] turn_tap;
    logic [2:0] turn_phase;
    logic       turn_pass;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            turn_hit <= 1'b0;
            turn_select <= 1'b0;
        end else begin
            turn_hit <= |upcoming_covers;
            turn_select <= upcoming_select;
        end
    end

    always_ff @(posedge clk) begin
        turn_tap <= upcoming_tap[upcoming_select];
        turn_phase <= pulse_phase[upcoming][upcoming_select];
        turn_pass <= pulse_pass[upcoming][upcoming_select];
    end

    for (genvar g = 0; g < GENERATORS; g++) begin : gen_generator
        if (g < POOL_SIZE) begin : gen_used
            cfr_pool_generator u_generator (
                .clk             (clk),
                .rst_n           (rst_n),
                .flush           (flush),
                .scan_en         (scan_en),
                .book            (book[g]),
                .book_start      (book_start[g]),
                .book_phase      (book_phase[g]),
                .book_pass       (capture_pass),
                .weight_write    (w_valid && w_gen == 3'(g)),
                .weight_write_re (w_re),
                .weight_write_im (w_im),
                .evaluate        (ph == 3'((g + 7) % 8)),
                .hit             (turn_hit),
                .hit_select      (turn_select),
                .hit_last        (turn_tap == 5'd31),
                .pulse_valid     (pulse_valid[g]),
                .pulse_start     (pulse_start[g]),
                .pulse_phase     (pulse_phase[g]),
                .pulse_pass      (pulse_pass[g]),
                .weight_re       (generator_re[g]),
                .weight_im       (generator_im[g]),
                .weight_loaded   (generator_loaded[g]),
                .last_end        (generator_end[g]),
                .active          (generator_active[g])
            );
        end else begin : gen_unused
            assign pulse_valid[g] = '0;
            assign pulse_start[g] = '0;
            assign pulse_phase[g] = '0;
            assign pulse_pass[g] = '0;
            assign generator_re[g] = '0;
            assign generator_im[g] = '0;
            assign generator_loaded[g] = 1'b0;
            assign generator_end[g] = '0;
            assign generator_active[g] = 1'b0;
        end
    end

    // Discard taps on samples before the first one since reset or flush
    logic [1:0] sample_started;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            sample_started <= '0;
        end else begin
            if (slot >= SAMPLE_START1) begin
                sample_started[0] <= 1'b1;
            end
            if (slot >= SAMPLE_START2) begin
                sample_started[1] <= 1'b1;
            end
        end
    end

    // Issue the kernel read of the generator whose turn is next
    logic [2:0] next_generator;
    logic       next_hit;
    logic       next_pass;
    logic       next_sample_ok;

    assign next_generator = ph + 3'd1;
    assign next_hit = turn_hit;
    assign next_pass = turn_pass;
    assign next_sample_ok = next_pass ? (sample_started[1] || evaluate_slot >= SAMPLE_START2)
                                      : (sample_started[0] || evaluate_slot >= SAMPLE_START1);

    logic       read_valid;
    logic [2:0] read_generator;
    logic       read_pass;
    logic       read_first;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= next_hit && next_sample_ok;
        end
    end

    always_ff @(posedge clk) begin
        krn_addr <= {turn_phase, turn_tap};
        read_generator <= next_generator;
        read_pass <= next_pass;
        read_first <= turn_tap == 5'd0;
    end

    assign krn_ce = read_valid;

    // Register the kernel words and the weights of the generator that was read
    logic                     kernel_valid;
    logic                     kernel_pass;
    logic                     kernel_first;
    logic [2:0]               kernel_generator;
    logic [1:0][31:0]         kernel_word;
    logic signed [1:0][17:0]  kernel_weight_re;
    logic signed [1:0][17:0]  kernel_weight_im;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            kernel_valid <= 1'b0;
        end else begin
            kernel_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        kernel_pass <= read_pass;
        kernel_first <= read_first;
        kernel_generator <= read_generator;
    end

    // Take the weights a cycle after the read, so that a weight written in the read cycle counts
    // Gate them with the kernel word on kernel_valid, not read_valid, because the word
    // leaves the SRAM in the cycle after the read, and the SRAM clock stops between reads.
    logic kernel_clk;

    cfr_clock_gate u_kernel_gate (
        .clk         (clk),
        .enable      (kernel_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (kernel_clk)
    );

    always_ff @(posedge kernel_clk) begin
        kernel_word <= krn_rdata;
        kernel_weight_re <= generator_re[kernel_generator];
        kernel_weight_im <= generator_im[kernel_generator];
    end

    // Follow each tap through the weight, product and rounding registers
    logic [2:0] stage_valid;
    logic [2:0] stage_pass;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], kernel_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_pass <= {stage_pass[1:0], kernel_pass};
    end

    // Multiply, one product per carrier and cycle
    logic signed [1:0][17:0] contribution_re;
    logic signed [1:0][17:0] contribution_im;

    for (genvar c = 0; c < 2; c++) begin : gen_carrier
        cfr_pool_tap u_tap (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .product_load    (stage_valid[0]),
            .round_load      (stage_valid[1]),
            .weight_re       (kernel_weight_re[c]),
            .weight_im       (kernel_weight_im[c]),
            .kernel          (kernel_word[c]),
            .contribution_re (contribution_re[c]),
            .contribution_im (contribution_im[c])
        );
    end

    // Accumulate per pass and carrier, from generator 0 at ph 4 to generator 7 at ph 3
    logic signed [1:0][1:0][20:0] sum_re;
    logic signed [1:0][1:0][20:0] sum_im;
    logic signed [1:0][1:0][20:0] total_re;
    logic signed [1:0][1:0][20:0] total_im;
    logic                         sum_first;
    logic                         sum_last;

    assign sum_first = ph == 3'd4;
    assign sum_last = ph == 3'd3;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 2; c++) begin
                logic take;
                take = stage_valid[2] && stage_pass[2] == 1'(p);
                total_re[p][c] = (sum_first ? 21'sd0 : sum_re[p][c]) + (take ? 21'($signed(contribution_re[c])) : 21'sd0);
                total_im[p][c] = (sum_first ? 21'sd0 : sum_im[p][c]) + (take ? 21'($signed(contribution_im[c])) : 21'sd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        sum_re <= total_re;
        sum_im <= total_im;
    end

    always_ff @(posedge clk) begin
        if (sum_last) begin
            corr1_re <= total_re[0];
            corr1_im <= total_im[0];
            corr2_re <= total_re[1];
            corr2_im <= total_im[1];
        end
    end

    // Report activity for the idle status
    // A generator's last kernel read comes in the cycle after it goes inactive, so the read counts as activity too.
    // Otherwise a table access granted in that cycle would take the kernel RAMs from the last tap.
    assign busy = cl1_valid || cl2_valid || capture_valid || ranked_valid || sorted_valid || chosen_valid
                  || bk_valid || |generator_active || read_valid;

    // Check the schedule
    // Each check passes while rst_n four edges back is low. rst_n carries the reset
    // synchronizer's start value for the first four edges, where $past gives 0, and no
    // cluster reaches the pool that soon after a reset.
    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            assert (!$past(rst_n, 4) || !(cl1_valid && cl2_valid))
                else $error("both clusterers delivered in one cycle");
            assert (!$past(rst_n, 4) || !((cl1_valid || cl2_valid) && (capture_valid || ranked_valid || sorted_valid)))
                else $error("cluster delivered while the previous one is booked");
            for (int k = 0; k < ENTRIES; k++) begin
                if (picked[k]) begin
                    logic [15:0] lead;
                    lead = sorted_start[k] - slot;
                    assert (!$past(rst_n, 4) || (!lead[15] && lead > 16'd2))
                        else $error("peak booked at slot %0d for a pulse from slot %0d", slot, sorted_start[k]);
                end
            end
            if (kernel_valid && kernel_first) begin
                assert (!$past(rst_n, 4) || generator_loaded[kernel_generator])
                    else $error("generator %0d starts a pulse before its weights are loaded", kernel_generator);
            end
            if (stage_valid[0]) begin
                assert (!$past(rst_n, 4) || kernel_word == $past(krn_rdata))
                    else $error("kernel word %h is not the word %h read out in the previous cycle", kernel_word, $past(krn_rdata));
            end
        end
    end

endmodule
