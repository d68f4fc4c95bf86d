// Batch completion checks for the array

module batch_done_props #(
  parameter int LANES = 24
) (
  input logic       clk,
  input logic       rst_n,

  input logic       bat_valid,
  input logic       bat_ready,
  input logic       bat_done,
  input logic       bat_overrun,
  input logic       abort,
  input logic       idle,

  input logic       next_valid,
  input logic       run_valid,
  input logic [7:0] run_chip,
  input logic       issue_last,
  input logic       drain_busy,
  input logic       drain_begin,
  input logic       drain_active,
  input logic [5:0] drain_index,
  input logic [5:0] drain_count,
  input logic       hold_valid,
  input logic       hold_last,

  input logic [3:0] energy_valid,
  input logic [3:0] energy_last,

  input logic       read_valid,
  input logic       read_last,
  input logic       pend_valid,
  input logic       pend_last,
  input logic       merge_valid,
  input logic       merge_last,
  input logic       write_valid,
  input logic       write_last,
  input logic       nrg_stored
);

  // The checker reaches reset, legal commands and the lane invariants through the array_tap
  // checker, which the job binds into the array as well.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // count the batches owed a bat_done
  logic [2:0] owed;
  logic       dropped;

  batch_owed u_owed (
    .clk, .rst_n, .accept(bat_valid && bat_ready), .bat_done, .bat_overrun, .abort, .idle,
    .owed, .dropped
  );

  // time the store of the last drain
  // since counts the cycles after the last drain began and holds at SETTLED, which lies beyond
  // the longest store and below the shortest batch of 64 chips.
  localparam logic [6:0] SETTLED = 7'd64;
  logic [6:0] since;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= SETTLED;
    end else if (issue_last && !abort) begin
      since <= '0;
    end else if (since != SETTLED) begin
      since <= since + 7'd1;
    end
  end

  // follow the last flag of a drain to bat_done
  logic [12:0] stage;
  logic [3:0]  stages;
  logic        storing;
  logic [2:0]  held;
  logic [6:0]  length;

  always_comb begin
    stage = {bat_done, nrg_stored, write_valid && write_last, merge_valid && merge_last,
             pend_valid && pend_last, read_valid && read_last, energy_valid & energy_last,
             hold_valid && hold_last, drain_active, drain_begin};
    stages = '0;
    for (int i = 0; i < 13; i++) begin
      stages = stages + 4'(stage[i]);
    end
    storing = |stage[11:0];
    held = 3'(next_valid) + 3'(run_valid) + 3'(stages);
    length = 7'(drain_count);
  end

  // check the invariants
  always_comb begin
    if (started && rst_n) begin
      // the array's view of its batches
      assert (!bat_ready || !next_valid);
      assert (idle == !(next_valid || run_valid || drain_busy));
      assert (drain_busy == storing);

      // one store at a time, well ahead of the next batch's last chip
      assert (stages <= 4'd1);
      assert (since <= SETTLED);
      if (run_valid && since != SETTLED) begin
        assert (8'(since) >= run_chip);
      end
      if (|stage) begin
        assert (drain_count != '0 && int'(drain_count) <= LANES);
      end
      if (drain_begin) begin
        assert (since == 7'd0);
      end
      if (drain_active) begin
        assert (since == 7'(drain_index) + 7'd1);
      end
      if (hold_valid && hold_last) begin
        assert (since == length + 7'd1);
      end
      for (int s = 0; s < 4; s++) begin
        if (energy_valid[s] && energy_last[s]) begin
          assert (since == length + 7'd2 + 7'(s));
        end
      end
      if (read_valid && read_last) begin
        assert (since >= length + 7'd6 && since <= length + 7'd9);
      end
      if (pend_valid && pend_last) begin
        assert (since >= length + 7'd7 && since <= length + 7'd10);
      end
      if (merge_valid && merge_last) begin
        assert (since >= length + 7'd8 && since <= length + 7'd11);
      end
      if (write_valid && write_last) begin
        assert (since >= length + 7'd9 && since <= length + 7'd12);
      end
      if (nrg_stored) begin
        assert (since >= length + 7'd10 && since <= length + 7'd13);
      end
      if (bat_done) begin
        assert (since >= length + 7'd11 && since <= length + 7'd14);
      end

      // every batch held is owed, and without a drop exactly those
      assert (owed >= held);
      if (!dropped && !bat_overrun) begin
        assert (owed == held);
      end

      // bat_done only for an owed batch
      if (bat_done) begin
        assert (owed != '0);
      end

      // at idle every batch that was not dropped is answered
      if (idle && !bat_done && !dropped && !bat_overrun) begin
        assert (owed == '0);
      end
    end
  end

endmodule

bind batch_top batch_done_props props (
  .clk(clk),
  .rst_n(rst_n),
  .bat_valid(bat_valid),
  .bat_ready(bat_ready),
  .bat_done(bat_done),
  .bat_overrun(bat_overrun),
  .abort(abort),
  .idle(idle),
  .next_valid(u_array.next_valid),
  .run_valid(u_array.run_valid),
  .run_chip(u_array.run_chip),
  .issue_last(u_array.issue_last),
  .drain_busy(u_array.drain_busy),
  .drain_begin(u_array.drain_begin),
  .drain_active(u_array.drain_active),
  .drain_index(u_array.drain_index),
  .drain_count(u_array.drain_count),
  .hold_valid(hold_valid),
  .hold_last(hold_last),
  .energy_valid(u_energy.valid),
  .energy_last(u_energy.last),
  .read_valid(u_accum.read_valid),
  .read_last(u_accum.read_last),
  .pend_valid(u_accum.pend_valid),
  .pend_last(u_accum.pend_last),
  .merge_valid(u_accum.merge_valid),
  .merge_last(u_accum.merge_last),
  .write_valid(u_accum.write_valid),
  .write_last(u_accum.write_last),
  .nrg_stored(nrg_stored)
);
