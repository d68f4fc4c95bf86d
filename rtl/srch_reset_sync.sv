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

  // select the pin in test mode
  // A kit mux keeps the pin off the functional reset: a mux built by synthesis
  // may carry a consensus term that passes the pin while scan_mode is 0.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_async_n),
    .S(scan_mode),
    .X(rst_n)
  );

endmodule
