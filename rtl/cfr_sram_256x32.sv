// 256x32 single-port SRAM

module cfr_sram_256x32 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Gate the macro clock
  // The macro reads or writes only on an edge with ce high and holds rd_out
  // otherwise, so the edges that the gate removes are idle ones.
  logic macro_clk;

  cfr_clock_gate #(.SRAM(1'b1)) u_gate (
    .clk         (clk),
    .enable      (ce || reset),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
