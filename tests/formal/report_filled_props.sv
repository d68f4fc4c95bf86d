// Port prefetch checks for the report unit

module report_filled_props #(
  parameter logic [4:0] MUTANT_RESET = 5'b00100
) (
  input logic        clk,
  input logic        rst_n,

  input logic        read_arrived,
  input logic [63:0] read_data,
  input logic        arrived_last,
  input logic        rpt_ready,

  input logic [4:0]  filled,
  input logic [3:0][63:0] spare,
  input logic [3:0]  spare_last,
  input logic        rpt_valid,
  input logic [63:0] rpt_data,
  input logic        rpt_last
);

  // hold reset in the first cycle
  logic started;

  reset_start u_reset_start (.clk, .rst_n, .started);

  // copy the mutant's prefetch
  // The mutant differs from the RTL only in the reset value of filled. It takes the same beats
  // from the queue as long as its rpt_valid agrees, because send is the only path from the
  // prefetch back to the read side.
  logic [4:0]  mutant_filled;
  logic [4:0]  mutant_kept;
  logic        mutant_send;
  logic [63:0] mutant_spare [4];
  logic [3:0]  mutant_spare_last;
  logic [63:0] mutant_data;
  logic        mutant_last;

  assign mutant_send = mutant_filled[0] && rpt_ready;
  assign mutant_kept = mutant_send ? (mutant_filled >> 1) : mutant_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_filled <= MUTANT_RESET;
    end else begin
      mutant_filled <= read_arrived ? {mutant_kept[3:0], 1'b1} : mutant_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_data <= '0;
      mutant_last <= 1'b0;
    end else if (read_arrived && !mutant_kept[0]) begin
      mutant_data <= read_data;
      mutant_last <= arrived_last;
    end else if (mutant_send && mutant_filled[1]) begin
      mutant_data <= mutant_spare[0];
      mutant_last <= mutant_spare_last[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_arrived && !mutant_kept[i+1] && mutant_kept[i]) begin
        mutant_spare[i] <= read_data;
        mutant_spare_last[i] <= arrived_last;
      end else if (mutant_send) begin
        mutant_spare[i] <= mutant_spare[i < 3 ? i + 1 : 3];
        mutant_spare_last[i] <= mutant_spare_last[i < 3 ? i + 1 : 3];
      end
    end
  end

  // name the mutant's extra entry
  // filled counts the beats held as a run of ones from bit 0. The mutant's copy may carry one
  // more bit, two places above the run, which the third beat held pushes out.
  logic [4:0] extra;
  logic [4:0] two_above;

  assign extra = mutant_filled ^ filled;
  assign two_above = 5'((filled + 5'd1) << 2);

  // check the invariants
  always_comb begin
    if (started) begin
      assert (filled inside {5'b00000, 5'b00001, 5'b00011, 5'b00111, 5'b01111, 5'b11111});
      assert (extra == 5'd0 || extra == two_above);
      for (int i = 0; i < 4; i++) begin
        if (filled[i+1]) begin
          assert (mutant_spare[i] == spare[i]);
          assert (mutant_spare_last[i] == spare_last[i]);
        end
      end

      // compare the port with the mutant's
      assert (mutant_filled[0] == rpt_valid);
      assert (mutant_data == rpt_data);
      assert (mutant_last == rpt_last);
    end
  end

endmodule

bind srch_report report_filled_props props (
  .clk(clk),
  .rst_n(rst_n),
  .read_arrived(read_arrived),
  .read_data(read_data),
  .arrived_last(arrived_last),
  .rpt_ready(rpt_ready),
  .filled(filled),
  .spare(spare),
  .spare_last(spare_last),
  .rpt_valid(rpt_valid),
  .rpt_data(rpt_data),
  .rpt_last(rpt_last)
);
