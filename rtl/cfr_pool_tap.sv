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

    // Multiply by each kernel byte and sum the cross terms
    // The kernel is split into its high and low bytes so that each product stage is
    // about as deep as a 12x13 multiply, which fits the period at the slow corner.
    logic signed [15:0] kernel_re;
    logic signed [15:0] kernel_im;
    logic signed [7:0]  kernel_re_high;
    logic signed [7:0]  kernel_im_high;
    logic signed [8:0]  kernel_re_low;
    logic signed [8:0]  kernel_im_low;
    logic signed [26:0] part_re_high;
    logic signed [27:0] part_re_low;
    logic signed [26:0] part_im_high;
    logic signed [27:0] part_im_low;

    assign kernel_re = kernel[15:0];
    assign kernel_im = kernel[31:16];
    assign kernel_re_high = kernel_re[15:8];
    assign kernel_im_high = kernel_im[15:8];
    assign kernel_re_low = {1'b0, kernel_re[7:0]};
    assign kernel_im_low = {1'b0, kernel_im[7:0]};

    // Gate the products on the valid of the kernel word
    logic product_clk;

    cfr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        part_re_high <= 27'(weight_re * kernel_re_high) - 27'(weight_im * kernel_im_high);
        part_re_low <= 28'(weight_re * kernel_re_low) - 28'(weight_im * kernel_im_low);
        part_im_high <= 27'(weight_re * kernel_im_high) + 27'(weight_im * kernel_re_high);
        part_im_low <= 28'(weight_re * kernel_im_low) + 28'(weight_im * kernel_re_low);
    end

    // Combine, round half to even by 14 bits and saturate to 18 bits
    function automatic logic signed [17:0] narrow(input logic signed [34:0] value);
        logic signed [20:0] quotient;
        logic               up;
        logic signed [21:0] rounded;
        quotient = value[34:14];
        up = value[13] && (value[12:0] != '0 || quotient[0]);
        rounded = 22'(quotient) + 22'(up);
        if (rounded > 22'sd131071) begin
            return 18'sd131071;
        end else if (rounded < -22'sd131072) begin
            return -18'sd131072;
        end
        return rounded[17:0];
    endfunction

    logic signed [34:0] sum_re;
    logic signed [34:0] sum_im;
    assign sum_re = {part_re_high, 8'd0} + 35'(part_re_low);
    assign sum_im = {part_im_high, 8'd0} + 35'(part_im_low);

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
