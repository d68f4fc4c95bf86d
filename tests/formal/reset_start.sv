// Reset in the first cycle

module reset_start (
  input  logic clk,
  input  logic rst_n,
  output logic started
);

  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    seen <= 1'b1;
  end

  always_comb begin
    if (!seen) begin
      assume (!rst_n);
    end
  end

  assign started = seen;

endmodule
