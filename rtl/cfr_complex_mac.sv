// Complex multiplier with registered product

module cfr_complex_mac (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [17:0] x_re,
  input  logic signed [17:0] x_im,
  input  logic signed [17:0] y_re,
  input  logic signed [17:0] y_im,
  output logic signed [36:0] p_re,
  output logic signed [36:0] p_im
);

  logic signed [35:0] re_re;
  logic signed [35:0] im_im;
  logic signed [35:0] re_im;
  logic signed [35:0] im_re;

  assign re_re = x_re * y_re;
  assign im_im = x_im * y_im;
  assign re_im = x_re * y_im;
  assign im_re = x_im * y_re;

  always_ff @(posedge clk) begin
    if (enable) begin
      p_re <= 37'(re_re) - 37'(im_im);
      p_im <= 37'(re_im) + 37'(im_re);
    end
  end

endmodule
