// Peak clusterer

module cfr_clusterer #(
    parameter int WINDOW_OFFSET = 0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     flush,
    input  logic                     scan_en,

    input  logic                     c_valid,
    input  logic [15:0]              c_index,
    input  logic [15:0]              c_mag,
    input  logic signed [12:0]       c_re,
    input  logic signed [12:0]       c_im,
    input  logic [1:0][9:0]          c_th,
    input  logic                     c_mark,

    input  logic                     set_enable,
    input  logic [15:0]              set_threshold,
    input  logic [13:0]              set_lambda,

    output logic                     cl_valid,
    output logic [3:0]               cl_entry_valid,
    output logic [3:0][15:0]         cl_mag,
    output logic signed [3:0][12:0]  cl_re,
    output logic signed [3:0][12:0]  cl_im,
    output logic [3:0][15:0]         cl_index,
    output logic [3:0][1:0][9:0]     cl_th,
    output logic [3:0]               cl_late,
    output logic [15:0]              cl_threshold_early,
    output logic [15:0]              cl_threshold_late,
    output logic [13:0]              cl_lambda,
    output logic                     enabled,
    output logic                     empty
);

    localparam int ENTRIES = 4;
    localparam logic [5:0] OFFSET = 6'(WINDOW_OFFSET);

    // Index of the ordered pair (i, j), i != j, in entry_below
    function automatic int pair(int i, int j);
        return i * (ENTRIES - 1) + (j < i ? j : j - 1);
    endfunction

    // Settings in force, and the threshold at the window start
    logic        current_enable;
    logic [15:0] current_threshold;
    logic [13:0] current_lambda;
    logic [15:0] window_threshold;
    logic        window_marked;

    // Sample register ahead of the loop
    logic        sample_qualify;
    logic        sample_block;
    logic        sample_close;
    logic [15:0] sample_mag;
    logic [15:0] sample_position;
    logic signed [12:0] sample_re;
    logic signed [12:0] sample_im;
    logic [1:0][9:0]    sample_th;
    logic               sample_late;

    // Entry table, the loop state
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0][15:0] entry_mag;
    logic [ENTRIES-1:0][15:0] entry_position;
    logic [ENTRIES-1:0]       entry_near;
    logic [ENTRIES-1:0]       entry_below_sample;
    logic [ENTRIES-1:0]       entry_above_sample;
    logic [ENTRIES*(ENTRIES-1)-1:0]  entry_below;
    logic signed [ENTRIES-1:0][12:0] entry_re;
    logic signed [ENTRIES-1:0][12:0] entry_im;
    logic [ENTRIES-1:0][1:0][9:0]    entry_th;
    logic [ENTRIES-1:0]              entry_late;

    // Boundary entry of the previous window
    logic       boundary_valid;
    logic [6:0] boundary_position;

    // Position of the incoming sample in its window
    logic [5:0] input_position;
    assign input_position = c_index[5:0] - OFFSET;

    // Switch settings at the marked composite
    logic window_start;
    logic load_settings;
    assign window_start = c_valid && input_position == 6'd0;
    assign load_settings = c_valid && c_mark;

    // Take the committed settings at a flush, because marks in flight are lost with their samples
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_enable <= 1'b0;
            current_threshold <= '0;
            current_lambda <= '0;
        end else if (load_settings || flush) begin
            current_enable <= set_enable;
            current_threshold <= set_threshold;
            current_lambda <= set_lambda;
        end
    end

    // Keep the threshold from before the window's mark, at most one mark a window
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_threshold <= '0;
        end else if (flush) begin
            window_threshold <= set_threshold;
        end else if (window_start) begin
            window_threshold <= current_threshold;
        end
    end

    logic late_now;
    assign late_now = load_settings || (window_marked && !window_start);

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            window_marked <= 1'b0;
        end else if (c_valid) begin
            window_marked <= late_now;
        end
    end

    // Qualify one cycle ahead with the settings of the incoming sample
    logic        enable_now;
    logic [15:0] threshold_now;
    logic        qualify_now;
    assign enable_now = load_settings ? set_enable : current_enable;
    assign threshold_now = load_settings ? set_threshold : current_threshold;
    assign qualify_now = c_valid && enable_now && c_mag > threshold_now;

    // Loop decision
    logic [ENTRIES-1:0] first_free;
    logic [ENTRIES-1:0] smallest;
    logic [ENTRIES-1:0] write;
    logic               take;
    logic               any_near;
    logic               full;

    assign take = sample_qualify && !sample_block;
    assign any_near = |entry_near;
    assign full = &entry_valid;

    // Pick the lowest free entry
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            first_free[i] = !entry_valid[i];
            for (int j = 0; j < i; j++) begin
                first_free[i] = first_free[i] && entry_valid[j];
            end
        end
    end

    // Pick the smallest entry, ties to the lowest index
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            smallest[i] = 1'b1;
            for (int j = 0; j < ENTRIES; j++) begin
                if (j < i) begin
                    smallest[i] = smallest[i] && entry_below[pair(i, j)];
                end else if (j > i) begin
                    smallest[i] = smallest[i] && !entry_below[pair(j, i)];
                end
            end
        end
    end

    // Decide the entry to write
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (entry_near[i]) begin
                write[i] = take && entry_below_sample[i];
            end else begin
                write[i] = take && !any_near && (first_free[i] || (full && smallest[i] && entry_below_sample[i]));
            end
        end
    end

    // Compare the incoming sample with the entries as they will be in its cycle
    logic [ENTRIES-1:0] below_next;
    logic [ENTRIES-1:0] above_next;
    logic               below_sample;
    logic               above_sample;

    assign below_sample = sample_mag < c_mag;
    assign above_sample = sample_mag > c_mag;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            below_next[i] = write[i] ? below_sample : entry_mag[i] < c_mag;
            above_next[i] = write[i] ? above_sample : entry_mag[i] > c_mag;
        end
    end

    // Prepare the spacing checks of the incoming sample
    logic               reach_sample;
    logic [ENTRIES-1:0] reach_entry;
    logic [ENTRIES-1:0] reach;
    logic [6:0]         reach_position;
    logic [6:0]         distance_sample;
    logic [6:0]         distance_boundary;
    logic               block_now;

    assign distance_sample = c_index[6:0] - sample_position[6:0];
    assign reach_sample = distance_sample < 7'd8;
    assign distance_boundary = c_index[6:0] - boundary_position;

    always_comb begin
        reach_position = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            logic [6:0] distance;
            distance = c_index[6:0] - entry_position[i][6:0];
            reach_entry[i] = entry_valid[i] && distance < 7'd8;
            reach[i] = write[i] ? reach_sample : reach_entry[i];
            if (reach[i]) begin
                reach_position = reach_position | (write[i] ? sample_position[6:0] : entry_position[i][6:0]);
            end
        end
    end

    // Block the first samples of a window near the last entry of the previous one
    always_comb begin
        if (sample_close) begin
            block_now = |reach;
        end else begin
            block_now = boundary_valid && input_position < 6'd8 && distance_boundary < 7'd8;
        end
    end

    // Register the incoming sample
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            sample_qualify <= 1'b0;
            sample_block <= 1'b0;
            sample_close <= 1'b0;
        end else begin
            sample_qualify <= qualify_now;
            sample_block <= block_now;
            sample_close <= c_valid && input_position == 6'd63;
        end
    end

    always_ff @(posedge clk) begin
        sample_mag <= c_mag;
        sample_position <= c_index;
        sample_re <= c_re;
        sample_im <= c_im;
        sample_th <= c_th;
        sample_late <= late_now;
    end

    // Update the table
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            entry_valid <= '0;
            entry_near <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                entry_valid[i] <= !sample_close && (entry_valid[i] || write[i]);
                entry_near[i] <= !sample_close && reach[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        entry_below_sample <= below_next;
        entry_above_sample <= above_next;
        for (int i = 0; i < ENTRIES; i++) begin
            if (write[i]) begin
                entry_mag[i] <= sample_mag;
                entry_position[i] <= sample_position;
                entry_re[i] <= sample_re;
                entry_im[i] <= sample_im;
                entry_th[i] <= sample_th;
                entry_late[i] <= sample_late;
            end
        end
    end

    // Keep the magnitude order of every pair of entries
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = 0; j < ENTRIES; j++) begin
                if (i != j) begin
                    if (write[i]) begin
                        entry_below[pair(i, j)] <= entry_above_sample[j];
                    end else if (write[j]) begin
                        entry_below[pair(i, j)] <= entry_below_sample[i];
                    end
                end
            end
        end
    end

    // Record the boundary entry at the close
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            boundary_valid <= 1'b0;
            boundary_position <= '0;
        end else if (sample_close) begin
            boundary_valid <= |reach;
            boundary_position <= reach_position;
        end
    end

    // Deliver the cluster
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            cl_valid <= 1'b0;
            cl_entry_valid <= '0;
        end else begin
            cl_valid <= sample_close && |(entry_valid | write);
            cl_entry_valid <= entry_valid | write;
        end
    end

    // Take the window's thresholds and the regularization of its last sample
    // Gate them on sample_close, a register ahead of the insertion loop, so that no
    // gate enable depends on the loop decision.
    logic close_clk;

    cfr_clock_gate u_close_gate (
        .clk         (clk),
        .enable      (sample_close || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk) begin
        if (sample_close) begin
            cl_threshold_early <= window_threshold;
            cl_threshold_late <= current_threshold;
            cl_lambda <= current_lambda;
        end
    end

    // Read the entries directly, because the table keeps them for the cycle after the close
    assign cl_mag = entry_mag;
    assign cl_re = entry_re;
    assign cl_im = entry_im;
    assign cl_index = entry_position;
    assign cl_th = entry_th;
    assign cl_late = entry_late;

    assign enabled = current_enable;
    assign empty = !(|entry_valid) && !cl_valid;

endmodule
