// Pulse generator descriptors

module cfr_pool_generator (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     flush,
    input  logic                     scan_en,

    input  logic                     book,
    input  logic [15:0]              book_start,
    input  logic [2:0]               book_phase,
    input  logic                     book_pass,

    input  logic                     weight_write,
    input  logic signed [1:0][17:0]  weight_write_re,
    input  logic signed [1:0][17:0]  weight_write_im,

    input  logic                     evaluate,
    input  logic                     hit,
    input  logic                     hit_select,
    input  logic                     hit_last,

    output logic [1:0]               pulse_valid,
    output logic [1:0][15:0]         pulse_start,
    output logic [1:0][2:0]          pulse_phase,
    output logic [1:0]               pulse_pass,
    output logic signed [1:0][17:0]  weight_re,
    output logic signed [1:0][17:0]  weight_im,
    output logic                     weight_loaded,
    output logic [15:0]              last_end,
    output logic                     active
);

    // Two descriptors, one running and one booked behind it
    logic [1:0]                    descriptor_valid;
    logic [1:0][15:0]              descriptor_start;
    logic [1:0][2:0]               descriptor_phase;
    logic [1:0]                    descriptor_pass;
    logic [1:0]                    descriptor_loaded;
    logic signed [1:0][1:0][17:0]  descriptor_re;
    logic signed [1:0][1:0][17:0]  descriptor_im;
    logic                          newest;
    logic                          selected;

    // Take the hit found for this generator in the cycle before its turn
    logic tap_hit;
    assign tap_hit = evaluate && hit;

    // Book into the free descriptor
    logic target;
    assign target = descriptor_valid[0];

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            descriptor_valid <= '0;
            descriptor_loaded <= '0;
            newest <= 1'b0;
            selected <= 1'b0;
        end else begin
            for (int d = 0; d < 2; d++) begin
                if (book && target == 1'(d)) begin
                    descriptor_valid[d] <= 1'b1;
                    descriptor_loaded[d] <= 1'b0;
                end else begin
                    if (tap_hit && hit_select == 1'(d) && hit_last) begin
                        descriptor_valid[d] <= 1'b0;
                    end
                    if (weight_write && newest == 1'(d)) begin
                        descriptor_loaded[d] <= 1'b1;
                    end
                end
            end
            if (book) begin
                newest <= target;
            end
            if (evaluate) begin
                selected <= hit_select;
            end
        end
    end

    // Gate each descriptor's fields on a booking or a weight write into it
    for (genvar d = 0; d < 2; d++) begin : gen_descriptor
        logic                    book_load;
        logic                    weight_load;
        logic                    book_clk;
        logic                    weight_clk;
        logic [15:0]             start;
        logic [2:0]              phase;
        logic                    pass;
        logic signed [1:0][17:0] re;
        logic signed [1:0][17:0] im;

        assign book_load = book && target == 1'(d);
        assign weight_load = weight_write && newest == 1'(d);

        cfr_clock_gate u_book_gate (
            .clk         (clk),
            .enable      (book_load || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (book_clk)
        );

        cfr_clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (weight_load || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (weight_clk)
        );

        always_ff @(posedge book_clk) begin
            if (book_load) begin
                start <= book_start;
                phase <= book_phase;
                pass <= book_pass;
            end
        end

        always_ff @(posedge weight_clk) begin
            if (weight_load) begin
                re <= weight_write_re;
                im <= weight_write_im;
            end
        end

        assign descriptor_start[d] = start;
        assign descriptor_phase[d] = phase;
        assign descriptor_pass[d] = pass;
        assign descriptor_re[d] = re;
        assign descriptor_im[d] = im;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            last_end <= '0;
        end else if (book) begin
            last_end <= book_start + 16'd31;
        end
    end

    assign pulse_valid = descriptor_valid;
    assign pulse_start = descriptor_start;
    assign pulse_phase = descriptor_phase;
    assign pulse_pass = descriptor_pass;

    // Hold the weights of the descriptor that was read
    assign weight_re = descriptor_re[selected];
    assign weight_im = descriptor_im[selected];
    assign weight_loaded = descriptor_loaded[selected];
    assign active = |descriptor_valid;

    // Book only a generator with at most one pulse in hand
    // The check passes while rst_n four edges back is low, because rst_n carries the
    // reset synchronizer's start value for the first four edges, where $past gives 0.
    always_ff @(posedge clk) begin
        if (rst_n && !flush && book) begin
            assert (!$past(rst_n, 4) || !(&descriptor_valid))
                else $error("generator booked with two pulses in hand");
        end
    end

endmodule
