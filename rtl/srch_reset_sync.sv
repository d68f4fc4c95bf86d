// Reset synchronizer

module srch_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the pin pass through the two stages. Assertion also waits for the clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_n = scan_mode ? rst_async_n : stage2;

endmodule
