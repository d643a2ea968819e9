// Complex multiplier with registered product

module cfr_complex_mac (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic signed [17:0] x_re,
  input  logic signed [18:0] x_sum,
  input  logic signed [18:0] x_difference,
  input  logic signed [17:0] y_re,
  input  logic signed [17:0] y_im,
  input  logic signed [18:0] y_sum,
  output logic signed [36:0] p_re,
  output logic signed [36:0] p_im
);

  logic               product_clk;
  logic signed [36:0] shared;
  logic signed [36:0] real_part;
  logic signed [36:0] imag_part;

  // Three products: x_sum = x_re + x_im, x_difference = x_im - x_re,
  // y_sum = y_re + y_im
  assign shared = x_re * y_sum;
  assign real_part = y_im * x_sum;
  assign imag_part = y_re * x_difference;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    p_re <= shared - real_part;
    p_im <= shared + imag_part;
  end

endmodule
