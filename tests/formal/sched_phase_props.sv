// Batch phase checks for the scheduler

module sched_phase_props (
  input logic        clk,
  input logic        rst_n,

  input logic        bat_valid,
  input logic        bat_ready,
  input logic [15:0] bat_phase,
  input logic        bat_done,
  input logic        bat_overrun,
  input logic        abort,
  input logic        idle,

  input logic [15:0] issue_phase,
  input logic [7:0]  issue_period,
  input logic        issue_last,
  input logic        issue_halt,
  input logic        issue_load,
  input logic        issue_advance,
  input logic        issue_write,
  input logic        issue_off,
  input logic        issue_offer,
  input logic        issue_busy,

  input logic        engine_valid,
  input logic        engine_idle,
  input logic        engine_done_allowed,
  input logic        engine_issuing,
  input logic        engine_draining,
  input logic        engine_synced,
  input logic        engine_fresh,
  input logic        run_rebase,
  input logic        run_resumed,
  input logic        run_ssc,
  input logic [7:0]  run_periods,

  input logic        stage_done,
  input logic [7:0]  done_period,
  input logic [2:0]  flag_write,
  input logic [2:0]  flag_done,
  input logic        flag_last [4]
);

  // hold reset in the first cycle
  logic started;

  reset_start u_reset_start (.clk, .rst_n, .started);

  // limit bat_done to batches that the array owes
  // The proof batch_done shows this rule on the array, the energy unit and the store.
  logic [2:0] outstanding;
  logic [2:0] owed;

  assign outstanding = flag_write - flag_done;

  batch_owed u_owed (
    .clk, .rst_n, .accept(bat_valid && bat_ready), .bat_done, .bat_overrun, .abort, .idle,
    .owed, .dropped()
  );

  always_comb begin
    if (rst_n && bat_done) begin
      assume (owed != 3'd0);
    end
  end

  // copy the mutant's bat_phase
  // The mutant loads issue_phase in every cycle in which the issue registers' clock gate opens
  // for the issue case, so the copy takes the scheduler's own enable without issue_load.
  logic [15:0] mutant_phase;

  always_ff @(posedge clk) begin
    if (issue_write && !issue_load) begin
      mutant_phase <= issue_phase;
    end
  end

  // record each accepted batch beside the completion flags
  logic [7:0] batch_period [4];
  logic       batch_final [4];

  always_ff @(posedge clk) begin
    if (bat_valid && bat_ready) begin
      batch_period[flag_write[1:0]] <= issue_period;
      batch_final[flag_write[1:0]] <= issue_last && (run_ssc || issue_period + 8'd1 == run_periods);
    end
  end

  // walk the accepted batches from the oldest
  logic [1:0] slot [4];
  logic       live [4];
  logic [1:0] newest;
  logic [7:0] issued_period;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot[i] = flag_done[1:0] + 2'(i);
      live[i] = 3'(i) < outstanding;
    end
    newest = flag_write[1:0] - 2'd1;
    issued_period = outstanding == 3'd0 ? done_period : batch_period[newest] + 8'(flag_last[newest]);
  end

  // check the invariants
  always_comb begin
    if (started) begin
      // engine bookkeeping
      assert (engine_valid);
      assert (engine_idle || !run_rebase || run_resumed);
      assert (!engine_fresh || !run_rebase);

      // issue follows the engine
      assert (bat_valid == issue_offer);
      assert (engine_issuing || issue_off);
      assert (engine_issuing || engine_draining || outstanding == 3'd0);
      assert (!stage_done || (issue_off && outstanding == 3'd0 && engine_done_allowed));

      // outstanding batches
      assert (outstanding <= 3'd4);
      assert (owed <= outstanding);
      assert (!issue_busy || outstanding <= 3'd3);

      // periods of the outstanding batches
      if (engine_synced && !run_rebase) begin
        assert (issue_period == issued_period);
      end
      for (int i = 0; i < 4; i++) begin
        if (live[i]) begin
          assert (batch_final[slot[i]] == (flag_last[slot[i]] && (run_ssc || batch_period[slot[i]] + 8'd1 == run_periods)));
          assert (!batch_final[slot[i]] || (slot[i] == newest && issue_off));
        end
      end
      if (live[0]) begin
        assert (batch_period[slot[0]] == done_period);
      end
      for (int i = 0; i < 3; i++) begin
        if (live[i + 1]) begin
          assert (batch_period[slot[i + 1]] == batch_period[slot[i]] + 8'(flag_last[slot[i]]));
        end
      end

      // compare with the mutant while a batch is offered
      if (bat_valid) begin
        assert (bat_phase == issue_phase);
        assert (mutant_phase == bat_phase);
      end
    end
  end

endmodule

bind srch_sched sched_phase_props props (
  .clk(clk),
  .rst_n(rst_n),
  .bat_valid(bat_valid),
  .bat_ready(bat_ready),
  .bat_phase(bat_phase),
  .bat_done(bat_done),
  .bat_overrun(bat_overrun),
  .abort(abort),
  .idle(idle),
  .issue_phase(issue_phase),
  .issue_period(issue_period),
  .issue_last(issue_last),
  .issue_halt(issue_halt),
  .issue_load(issue_load),
  .issue_advance(issue_advance),
  .issue_write(issue_write),
  .issue_off(issue_state == ISS_OFF),
  .issue_offer(issue_state == ISS_OFFER),
  .issue_busy(issue_state inside {ISS_HIGH, ISS_WRAP, ISS_OFFER}),
  .engine_valid(engine_state <= ENG_SAVE),
  .engine_idle(engine_state == ENG_IDLE),
  .engine_done_allowed(engine_state inside {ENG_IDLE, ENG_RUN, ENG_HALT, ENG_ABORT_WAIT, ENG_SAVE, ENG_FAIL}),
  .engine_issuing(engine_state inside {ENG_RUN, ENG_HALT}),
  .engine_draining(engine_state == ENG_ABORT_WAIT),
  .engine_synced(engine_state inside {ENG_RUN, ENG_HALT, ENG_LOAD, ENG_LOAD_WAIT, ENG_UPDATE_START, ENG_UPDATE, ENG_PAUSE}),
  .engine_fresh(engine_state inside {ENG_ANCHOR, ENG_BASE, ENG_BASE_HIGH, ENG_BASE_WRAP, ENG_PHASE, ENG_PHASE_WRAP, ENG_GO, ENG_RUN, ENG_HALT}),
  .run_rebase(run_rebase),
  .run_resumed(run_resumed),
  .run_ssc(run_ssc),
  .run_periods(run_job.periods),
  .stage_done(stage_done),
  .done_period(done_period),
  .flag_write(flag_write),
  .flag_done(flag_done),
  .flag_last(flag_last)
);
