// Clock gate stand-in

// Only data registers sit behind the array's clock gates, and the checker models the lane
// groups' gates from their enables, so the stand-in passes the clock.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  assign GCLK = CLK;

endmodule
