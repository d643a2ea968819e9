// Reset synchronizer

module cfr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic rst_n
);

  logic synced_n;
  logic spread_n;

  // Synchronize the raw reset
  cfr_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // Distribute through two register stages
  always_ff @(posedge clk) begin
    spread_n <= synced_n;
    rst_n <= spread_n;
  end

endmodule
