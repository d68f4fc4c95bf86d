// Gap wait checks for the scheduler

module sched_preempt_props (
  input logic        clk,
  input logic        rst_n,
  input logic        gap_ready [2],
  input logic        gap_inserted [2],
  input logic [15:0] gap_wait [2],
  input logic        take_gap,
  input logic        gap_take_index,
  input logic [15:0] preempt_cycles
);

  localparam logic [15:0] LIMIT = 16'd65535;

  // hold reset in the first cycle
  logic started;

  reset_start u_reset_start (.clk, .rst_n, .started);

  // keep the previous cycle
  logic        past_valid = 1'b0;
  logic        past_counting [2];
  logic [15:0] past_wait [2];
  logic        past_take;
  logic [15:0] past_taken_wait;
  logic [15:0] past_preempt;

  always_ff @(posedge clk) begin
    past_valid <= started && rst_n;
    for (int i = 0; i < 2; i++) begin
      past_counting[i] <= gap_ready[i] && !gap_inserted[i];
      past_wait[i] <= gap_wait[i];
    end
    past_take <= take_gap;
    past_taken_wait <= gap_wait[gap_take_index];
    past_preempt <= preempt_cycles;
  end

  // check the counters and the register
  always_comb begin
    if (past_valid) begin
      for (int i = 0; i < 2; i++) begin
        if (past_counting[i] && past_wait[i] != LIMIT) begin
          assert (gap_wait[i] == past_wait[i] + 16'd1);
        end
        if (past_counting[i] && past_wait[i] == LIMIT) begin
          assert (gap_wait[i] == LIMIT);
        end
      end
      assert (preempt_cycles == (past_take ? past_taken_wait : past_preempt));
    end
  end

endmodule

bind srch_sched sched_preempt_props preempt_props (
  .clk(clk),
  .rst_n(rst_n),
  .gap_ready(gap_ready),
  .gap_inserted('{input_commit && accept_gap && !gap_insert_index, input_commit && accept_gap && gap_insert_index}),
  .gap_wait(gap_wait),
  .take_gap(take_gap),
  .gap_take_index(gap_take_index),
  .preempt_cycles(preempt_cycles)
);
