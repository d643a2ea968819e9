// Solver cosine and sine table

module cfr_solver_sine (
  input  logic [9:0]         angle,
  input  logic               sine,
  output logic signed [11:0] value
);

  import cfr_tables_pkg::SIN;

  logic [9:0]  phase;
  logic [8:0]  folded;
  logic [11:0] magnitude;
  logic        negate;

  // Read COS[angle] as SIN[angle + 256]
  assign phase = sine ? angle : angle + 10'd256;

  // Fold onto the first quadrant, SIN[512 - i] = SIN[i]
  assign folded = phase[8] ? 9'd256 - {1'b0, phase[7:0]} : {1'b0, phase[7:0]};
  assign magnitude = folded[8] ? SIN[256] : SIN[{2'b00, folded[7:0]}];

  // Give -SIN for the sine so that the rotation is one complex product
  assign negate = phase[9] ^ sine;
  assign value = negate ? -$signed(magnitude) : $signed(magnitude);

endmodule
