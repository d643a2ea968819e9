// Kernel tap times weight

module cfr_pool_tap (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                product_load,
    input  logic                round_load,

    input  logic signed [17:0]  weight_re,
    input  logic signed [17:0]  weight_im,
    input  logic [31:0]         kernel,

    output logic signed [17:0]  contribution_re,
    output logic signed [17:0]  contribution_im
);

    localparam int WIDTH = 35;
    localparam int DIGITS = 8;
    localparam int ROWS = 2 * DIGITS + 3;

    // Sum the sign corrections of all rows and the half for rounding
    // Each row carries its sign bit inverted, which leaves -2^(18 + 2i) for every row
    // of both products to be added back as one constant. The product is carried with
    // 2^13 added, so that the rounding stage needs no increment.
    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] total;
        total = WIDTH'(1) << 13;
        for (int i = 0; i < DIGITS; i++) begin
            total = total - (WIDTH'(2) << (18 + 2 * i));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

    // Recode a kernel component into radix-4 digits of sign, one and two
    function automatic logic [DIGITS-1:0][2:0] recode(input logic [15:0] value);
        logic [16:0]            bits;
        logic [DIGITS-1:0][2:0] digits;
        bits = {value, 1'b0};
        for (int i = 0; i < DIGITS; i++) begin
            logic [2:0] group;
            group = bits[2 * i +: 3];
            digits[i][2] = group[2];
            digits[i][1] = group[1] ^ group[0];
            digits[i][0] = (group == 3'b100) || (group == 3'b011);
        end
        return digits;
    endfunction

    // Form the rows of one weight times one recoded component
    // A row holds the digit times the weight in 19 bits with its sign bit inverted, and
    // the increment that completes a negated row goes into a vector of its own.
    function automatic logic [DIGITS:0][WIDTH-1:0] rows_of(input logic signed [17:0]    weight,
                                                           input logic [DIGITS-1:0][2:0] digits,
                                                           input logic                   subtract);
        logic [DIGITS:0][WIDTH-1:0] rows;
        rows[DIGITS] = '0;
        for (int i = 0; i < DIGITS; i++) begin
            logic [18:0] magnitude;
            logic [18:0] row;
            logic        negative;
            negative = digits[i][2] ^ subtract;
            magnitude = digits[i][1] ? {weight[17], weight} : (digits[i][0] ? {weight, 1'b0} : 19'd0);
            row = magnitude ^ {19{negative}};
            rows[i] = WIDTH'({~row[18], row[17:0]}) << (2 * i);
            rows[DIGITS][2 * i] = negative;
        end
        return rows;
    endfunction

    // Add three rows into a sum and a carry
    function automatic logic [1:0][WIDTH-1:0] add3(input logic [WIDTH-1:0] a,
                                                   input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
        logic [1:0][WIDTH-1:0] result;
        result[0] = a ^ b ^ c;
        result[1] = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Reduce 19 rows to two in six levels of full adders
    function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
        logic [12:0][WIDTH-1:0] level1;
        logic [8:0][WIDTH-1:0]  level2;
        logic [5:0][WIDTH-1:0]  level3;
        logic [3:0][WIDTH-1:0]  level4;
        logic [2:0][WIDTH-1:0]  level5;
        for (int j = 0; j < 6; j++) begin
            level1[2 * j +: 2] = add3(rows[3 * j], rows[3 * j + 1], rows[3 * j + 2]);
        end
        level1[12] = rows[18];
        for (int j = 0; j < 4; j++) begin
            level2[2 * j +: 2] = add3(level1[3 * j], level1[3 * j + 1], level1[3 * j + 2]);
        end
        level2[8] = level1[12];
        for (int j = 0; j < 3; j++) begin
            level3[2 * j +: 2] = add3(level2[3 * j], level2[3 * j + 1], level2[3 * j + 2]);
        end
        for (int j = 0; j < 2; j++) begin
            level4[2 * j +: 2] = add3(level3[3 * j], level3[3 * j + 1], level3[3 * j + 2]);
        end
        level5[1:0] = add3(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];
        return add3(level5[0], level5[1], level5[2]);
    endfunction

    // Gather the rows of both parts
    // The products stop at a sum and a carry, so that their carry-propagate addition
    // merges with the one that the rounding stage needs anyway.
    logic [DIGITS-1:0][2:0]      digits_re;
    logic [DIGITS-1:0][2:0]      digits_im;
    logic [ROWS-1:0][WIDTH-1:0]  rows_re;
    logic [ROWS-1:0][WIDTH-1:0]  rows_im;

    assign digits_re = recode(kernel[15:0]);
    assign digits_im = recode(kernel[31:16]);

    always_comb begin
        rows_re[8:0] = rows_of(weight_re, digits_re, 1'b0);
        rows_re[17:9] = rows_of(weight_im, digits_im, 1'b1);
        rows_re[18] = SIGN_CONSTANT;
        rows_im[8:0] = rows_of(weight_re, digits_im, 1'b0);
        rows_im[17:9] = rows_of(weight_im, digits_re, 1'b0);
        rows_im[18] = SIGN_CONSTANT;
    end

    // Gate the products on the valid of the kernel word
    logic                  product_clk;
    logic [1:0][WIDTH-1:0] part_re;
    logic [1:0][WIDTH-1:0] part_im;

    cfr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        part_re <= compress(rows_re);
        part_im <= compress(rows_im);
    end

    // Combine, round half to even by 14 bits and saturate to 18 bits
    // The sum already holds the half, so it is rounded up by truncation, and a tie,
    // which leaves 14 zero bits, is taken back to even by clearing the lowest bit.
    function automatic logic signed [17:0] narrow(input logic [34:0] value);
        logic signed [20:0] quotient;
        logic               tie;
        quotient = value[34:14];
        tie = value[13:0] == '0;
        if (quotient > 21'sd131071) begin
            return 18'sd131071;
        end else if (quotient < -21'sd131072) begin
            return -18'sd131072;
        end
        return {quotient[17:1], quotient[0] && !tie};
    endfunction

    logic [34:0] sum_re;
    logic [34:0] sum_im;
    assign sum_re = part_re[0] + part_re[1];
    assign sum_im = part_im[0] + part_im[1];

    // Gate the rounding on the valid of the products
    logic round_clk;

    cfr_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        contribution_re <= narrow(sum_re);
        contribution_im <= narrow(sum_im);
    end

endmodule
