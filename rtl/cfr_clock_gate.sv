// Integrated clock gate

module cfr_clock_gate #(
  parameter bit SRAM = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive an SRAM clock pin from the strong cell, because the small one cannot
  // meet the slew limit on the macro's 25 fF pin with no buffer after it.
  if (SRAM) begin : g_sram
    ICGx8DC_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
