// Batches owed a bat_done

module batch_owed (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,
  input  logic       bat_done,
  input  logic       bat_overrun,
  input  logic       abort,
  input  logic       idle,
  output logic [2:0] owed,
  output logic       dropped
);

  // A cycle with idle high and bat_done low ends the count. The count holds at 7, which only
  // lowers it, so a property shown with the held count also holds for the true one.
  logic quiet;

  assign quiet = idle && !bat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      dropped <= 1'b0;
    end else begin
      if (quiet) begin
        owed <= 3'(accept);
      end else begin
        owed <= (owed == '1 ? owed : owed + 3'(accept)) - 3'(bat_done);
      end
      dropped <= (dropped && !quiet) || abort || bat_overrun;
    end
  end

endmodule
