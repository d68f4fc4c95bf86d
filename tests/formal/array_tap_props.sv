// Unused tap checks for the array

module array_tap_props #(
  parameter int LANES = 24,
  parameter int GROUPS = 6,
  parameter int SIZES = 9,
  parameter int SIZE = 16
) (
  input logic                  clk,
  input logic                  rst_n,

  input logic                  bat_valid,
  input logic [2:0]            bat_type,
  input logic [5:0]            bat_codes,
  input logic [4:0]            bat_code_first,
  input logic [5:0]            bat_npos,

  input logic                  next_valid,
  input logic                  next_ok,
  input logic [1:0]            next_age,
  input logic [2:0]            next_type,
  input logic [5:0]            next_codes,
  input logic [4:0]            next_code_first,
  input logic [5:0]            next_npos,
  input logic [5:0]            next_g,
  input logic [5:0]            next_count,
  input logic [SIZES-1:0]      next_gsel,
  input logic [GROUPS-1:1]     next_used,

  input logic                  arm,
  input logic                  run_valid,
  input logic [7:0]            run_chip,
  input logic [SIZES-1:0]      run_gsel,
  input logic [GROUPS-1:1]     run_used,
  input logic [5:0]            run_count,

  input logic [GROUPS-1:0]     group_used,
  input logic [GROUPS-1:0]     tail_used,
  input logic [GROUPS-1:0]     lane_step,
  input logic [GROUPS-1:0]     lane_first,
  input logic [GROUPS-1:0]     lane_last,

  input logic                  drain_begin,
  input logic                  drain_active,
  input logic [5:0]            drain_index,
  input logic [5:0]            drain_count
);

  import code_sets::*;

  localparam int GROUP_LANES = 4;
  localparam int SELECT = size_select(SIZE);

  // hold reset in the first cycle
  logic started;

  reset_start u_reset_start (.clk, .rst_n, .started);

  // limit commands to legal ones
  // The scheduler proof sched_command shows that every command the scheduler offers is legal.
  always_comb begin
    if (bat_valid) begin
      assume (command_legal(bat_type, bat_codes, bat_code_first, bat_npos));
    end
  end

  // follow the mutant's difference through the lanes
  // A lane's registers load only on edges that its group's clock gate passes, that is when the
  // gate's enable was high in the cycle before. The product takes the tap of the cycle, the sum
  // and hold follow the lane's own rules, and a flag marks each register that may differ when
  // the lane's tap is wrong whenever run_gsel selects SIZE.
  logic [GROUPS-1:0] enable;
  logic              product_taint [LANES];
  logic              acc_taint [LANES];
  logic              hold_taint [LANES];
  logic              sum_taint [LANES];
  logic              armed_last;

  assign enable = (run_valid ? group_used : '0) | tail_used;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sum_taint[k] = (!lane_first[k / GROUP_LANES] && acc_taint[k])
                     || (lane_step[k / GROUP_LANES] && product_taint[k]);
    end
  end

  initial begin
    for (int k = 0; k < LANES; k++) begin
      product_taint[k] = 1'b0;
      acc_taint[k] = 1'b0;
      hold_taint[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    armed_last <= arm;
    for (int k = SIZE; k < LANES; k++) begin
      if (enable[k / GROUP_LANES]) begin
        product_taint[k] <= run_gsel[SELECT];
        acc_taint[k] <= sum_taint[k];
        if (lane_last[k / GROUP_LANES]) begin
          hold_taint[k] <= sum_taint[k];
        end
      end
    end
  end

  // check the invariants
  always_comb begin
    if (started && rst_n) begin
      // the array's sizes are the table's
      assert (LANES == TABLE_LANES && SIZES == SIZE_COUNT && SELECT >= 0);

      // the command pipeline has settled when the batch may be armed
      assert (!next_ok || next_age == 2'd3);
      if (next_valid) begin
        assert (command_legal(next_type, next_codes, next_code_first, next_npos));
      end
      if (next_age >= 2'd1) begin
        assert (next_g == set_size(next_type, next_codes));
      end
      if (next_age >= 2'd2) begin
        assert (next_count == 6'(next_npos * next_g));
        for (int d = 0; d < SIZES; d++) begin
          assert (next_gsel[d] == (next_g == SIZE_ORDER[d]));
        end
      end
      if (next_age == 2'd3) begin
        for (int h = 1; h < GROUPS; h++) begin
          assert (next_used[h] == (next_count > 6'(h * GROUP_LANES)));
        end
      end

      // the running batch
      if (run_valid) begin
        assert (run_count != '0 && int'(run_count) <= LANES);
        for (int h = 1; h < GROUPS; h++) begin
          assert (run_used[h] == (run_count > 6'(h * GROUP_LANES)));
        end
      end
      if (drain_begin) begin
        assert (!run_valid || run_chip == '0);
      end
      if (drain_begin || drain_active) begin
        assert (drain_count != '0 && int'(drain_count) <= LANES);
      end
      if (drain_active) begin
        assert (drain_index < drain_count);
        assert (!run_valid || run_chip <= 8'(drain_index) + 8'd2);
      end

      for (int k = SIZE; k < LANES; k++) begin
        // a group that SIZE leaves unused never runs with SIZE selected
        if (run_valid && group_used[k / GROUP_LANES]) begin
          assert (!run_gsel[SELECT]);
          if (!armed_last) begin
            assert (!product_taint[k]);
          end
          if (run_chip != '0 && !lane_first[k / GROUP_LANES]) begin
            assert (!acc_taint[k]);
          end
        end

        // the last edge of a batch that uses the lane writes a clean hold
        if (drain_begin && drain_count > 6'(k / GROUP_LANES * GROUP_LANES)) begin
          assert (enable[k / GROUP_LANES] && lane_last[k / GROUP_LANES] && !sum_taint[k]);
        end

        // no drain reads a hold that may differ
        if (drain_active && drain_count > 6'(k)) begin
          assert (!hold_taint[k]);
        end
      end
    end
  end

endmodule

bind srch_array array_tap_props #(.LANES(LANES), .GROUPS(GROUPS), .SIZES(SIZES)) props (
  .clk(clk),
  .rst_n(rst_n),
  .bat_valid(bat_valid),
  .bat_type(bat_type),
  .bat_codes(bat_codes),
  .bat_code_first(bat_code_first),
  .bat_npos(bat_npos),
  .next_valid(next_valid),
  .next_ok(next_ok),
  .next_age(next_age),
  .next_type(next_type),
  .next_codes(next_codes),
  .next_code_first(next_code_first),
  .next_npos(next_npos),
  .next_g(next_g),
  .next_count(next_count),
  .next_gsel(next_gsel),
  .next_used(next_used),
  .arm(arm),
  .run_valid(run_valid),
  .run_chip(run_chip),
  .run_gsel(run_gsel),
  .run_used(run_used),
  .run_count(run_count),
  .group_used(group_used),
  .tail_used(tail_used),
  .lane_step(lane_step),
  .lane_first(lane_first),
  .lane_last(lane_last),
  .drain_begin(drain_begin),
  .drain_active(drain_active),
  .drain_index(drain_index),
  .drain_count(drain_count)
);
