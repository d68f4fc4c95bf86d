// Command checks for the scheduler

module sched_command_props (
  input logic        clk,
  input logic        rst_n,

  input logic        receiving,
  input logic        checking,
  input logic        summarizing,
  input logic        job_ready,
  input logic        port_take,
  input logic [2:0]  port_index,
  input logic [2:0]  beat_count,
  input logic        length_bad,
  input logic        flag_kind,
  input logic        flag_positions,
  input logic        flag_codes,
  input logic        flag_fields,
  input logic        deciding,
  input logic        accepted,
  input logic [5:0]  raw_codes,
  input logic [2:0]  desc_kind,
  input logic [5:0]  desc_codes,
  input logic [4:0]  desc_code_first,
  input logic [12:0] desc_positions,

  input logic [1:0]  normal_head,
  input logic [2:0]  normal_count,
  input logic [2:0]  normal_kind [4],
  input logic [5:0]  normal_codes [4],
  input logic [4:0]  normal_code_first [4],
  input logic [12:0] normal_positions [4],
  input logic        gap_valid [2],
  input logic [2:0]  gap_kind [2],
  input logic [5:0]  gap_codes [2],
  input logic [4:0]  gap_code_first [2],
  input logic [12:0] gap_positions [2],
  input logic        save_valid,
  input logic [2:0]  save_kind,
  input logic [5:0]  save_codes,
  input logic [4:0]  save_code_first,
  input logic [12:0] save_positions,
  input logic [12:0] save_remaining,

  input logic        run_valid,
  input logic        engine_idle,
  input logic        engine_setup,
  input logic        engine_synced,
  input logic        run_rebase,
  input logic [2:0]  run_kind,
  input logic [5:0]  run_codes,
  input logic [4:0]  run_code_first,
  input logic [12:0] run_positions,
  input logic [5:0]  run_lanes,
  input logic [12:0] done_remaining,

  input logic        issue_off,
  input logic        issue_busy,
  input logic [12:0] issue_remaining,
  input logic [5:0]  issue_npos,
  input logic        issue_last,

  input logic        bat_valid,
  input logic        bat_ready,
  input logic [2:0]  bat_type,
  input logic [5:0]  bat_codes,
  input logic [4:0]  bat_code_first,
  input logic [5:0]  bat_npos,
  input logic [2:0]  flag_write,
  input logic [2:0]  flag_done,
  input logic        flag_last [4]
);

  import code_sets::*;

  // a job as the scheduler keeps it, with G in its codes field
  function automatic bit job_legal(input logic [2:0] kind, input logic [5:0] codes,
                                   input logic [4:0] code_first, input logic [12:0] positions);
    return size_listed(kind, codes) && codes == set_size(kind, codes) && codes_fit(kind, codes, code_first)
           && positions != '0 && (kind != KIND_SSC || positions == 13'(SSC_JOB_POSITIONS));
  endfunction

  // hold reset in the first cycle
  logic started;

  reset_start u_reset_start (.clk, .rst_n, .started);

  // note when beat 0 has reached its register
  logic beat0_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_loaded <= 1'b0;
    end else if (port_take && port_index == 3'd0) begin
      beat0_loaded <= 1'b1;
    end
  end

  // record the remaining positions of each accepted batch
  logic [12:0] batch_remaining [4];

  always_ff @(posedge clk) begin
    if (bat_valid && bat_ready) begin
      batch_remaining[flag_write[1:0]] <= issue_remaining;
    end
  end

  // walk the accepted batches from the oldest
  logic [2:0]  outstanding;
  logic [1:0]  slot [4];
  logic        live [4];
  logic [1:0]  newest;
  logic [12:0] next_remaining;

  always_comb begin
    outstanding = flag_write - flag_done;
    for (int i = 0; i < 4; i++) begin
      slot[i] = flag_done[1:0] + 2'(i);
      live[i] = 3'(i) < outstanding;
    end
    newest = flag_write[1:0] - 2'd1;
    if (outstanding == 3'd0) begin
      next_remaining = done_remaining;
    end else if (flag_last[newest]) begin
      next_remaining = run_positions;
    end else begin
      next_remaining = batch_remaining[newest] - 13'(run_lanes);
    end
  end

  // check the invariants
  always_comb begin
    if (started && rst_n) begin
      // descriptor input
      assert (!job_ready || receiving);
      assert (receiving || checking || !port_take);
      assert (!checking || (port_take && length_bad == (port_index != 3'd3)));
      if (receiving && port_take && port_index == 3'd0) begin
        assert (beat_count == 3'd1);
      end
      if (receiving && beat_count != 3'd0) begin
        assert (beat0_loaded || (port_take && port_index == 3'd0));
      end
      if (!receiving && !length_bad) begin
        assert (beat0_loaded);
      end
      if (beat0_loaded) begin
        assert (desc_codes == set_size(desc_kind, raw_codes));
      end
      if ((summarizing || deciding) && !length_bad && !flag_kind && !flag_positions && !flag_codes) begin
        assert (job_legal(desc_kind, desc_codes, desc_code_first, desc_positions));
      end
      if (deciding && !length_bad && !flag_fields) begin
        assert (!flag_kind && !flag_positions && !flag_codes);
      end
      if (accepted) begin
        assert (job_legal(desc_kind, desc_codes, desc_code_first, desc_positions));
      end

      // queued and saved jobs
      assert (normal_count <= 3'd4);
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < normal_count) begin
          assert (job_legal(normal_kind[normal_head + 2'(k)], normal_codes[normal_head + 2'(k)],
                            normal_code_first[normal_head + 2'(k)], normal_positions[normal_head + 2'(k)]));
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (gap_valid[i]) begin
          assert (job_legal(gap_kind[i], gap_codes[i], gap_code_first[i], gap_positions[i]));
        end
      end
      if (save_valid) begin
        assert (job_legal(save_kind, save_codes, save_code_first, save_positions));
        assert (save_remaining != '0);
      end

      // the running job
      assert (run_valid == !engine_idle);
      if (run_valid) begin
        assert (job_legal(run_kind, run_codes, run_code_first, run_positions));
        assert (done_remaining != '0);
      end
      if (run_valid && !engine_setup) begin
        assert (run_lanes == batch_positions(run_kind, run_codes));
      end

      // remaining positions of the outstanding batches
      for (int i = 0; i < 4; i++) begin
        if (live[i]) begin
          assert (batch_remaining[slot[i]] != '0);
          assert (flag_last[slot[i]] == (batch_remaining[slot[i]] <= 13'(run_lanes)));
        end
      end
      if (live[0]) begin
        assert (batch_remaining[slot[0]] == done_remaining);
      end
      for (int i = 0; i < 3; i++) begin
        if (live[i + 1]) begin
          assert (batch_remaining[slot[i + 1]] == (flag_last[slot[i]] ? run_positions
                                                    : batch_remaining[slot[i]] - 13'(run_lanes)));
        end
      end
      if (engine_synced && !run_rebase) begin
        assert (issue_remaining == next_remaining);
      end

      // the batch in issue
      if (!issue_off) begin
        assert (issue_remaining != '0);
      end
      if (issue_busy) begin
        assert (issue_npos != '0 && issue_npos <= run_lanes);
        assert (issue_last == (issue_remaining <= 13'(run_lanes)));
      end
      if (bat_valid) begin
        assert (bat_type == run_kind && bat_codes == run_codes && bat_code_first == run_code_first);
        assert (bat_npos == issue_npos);

        // every offered command is legal
        assert (command_legal(bat_type, bat_codes, bat_code_first, bat_npos));
      end
    end
  end

endmodule

bind srch_sched sched_command_props command_props (
  .clk(clk),
  .rst_n(rst_n),
  .receiving(input_state == IN_RECEIVE),
  .checking(input_state == IN_CHECK),
  .summarizing(input_state == IN_SUMMARY),
  .job_ready(job_ready),
  .port_take(port_take),
  .port_index(port_index),
  .beat_count(beat_count),
  .length_bad(length_bad),
  .flag_kind(flag_kind),
  .flag_positions(flag_positions),
  .flag_codes(flag_codes),
  .flag_fields(flag_fields),
  .deciding(deciding),
  .accepted(input_commit && (accept_gap || accept_normal)),
  .raw_codes(beat0[21:16]),
  .desc_kind(desc_kind),
  .desc_codes(desc_codes),
  .desc_code_first(desc_code_first),
  .desc_positions(desc_positions),
  .normal_head(normal_head),
  .normal_count(normal_count),
  .normal_kind('{normal_job[0].kind, normal_job[1].kind, normal_job[2].kind, normal_job[3].kind}),
  .normal_codes('{normal_job[0].codes, normal_job[1].codes, normal_job[2].codes, normal_job[3].codes}),
  .normal_code_first('{normal_job[0].code_first, normal_job[1].code_first, normal_job[2].code_first,
                       normal_job[3].code_first}),
  .normal_positions('{normal_job[0].positions, normal_job[1].positions, normal_job[2].positions,
                      normal_job[3].positions}),
  .gap_valid(gap_valid),
  .gap_kind('{gap_job[0].kind, gap_job[1].kind}),
  .gap_codes('{gap_job[0].codes, gap_job[1].codes}),
  .gap_code_first('{gap_job[0].code_first, gap_job[1].code_first}),
  .gap_positions('{gap_job[0].positions, gap_job[1].positions}),
  .save_valid(save_valid),
  .save_kind(save_job.kind),
  .save_codes(save_job.codes),
  .save_code_first(save_job.code_first),
  .save_positions(save_job.positions),
  .save_remaining(save_remaining),
  .run_valid(run_valid),
  .engine_idle(engine_state == ENG_IDLE),
  .engine_setup(engine_state == ENG_SETUP),
  .engine_synced(engine_state inside {ENG_RUN, ENG_HALT, ENG_LOAD, ENG_LOAD_WAIT, ENG_UPDATE_START, ENG_UPDATE, ENG_PAUSE}),
  .run_rebase(run_rebase),
  .run_kind(run_job.kind),
  .run_codes(run_job.codes),
  .run_code_first(run_job.code_first),
  .run_positions(run_job.positions),
  .run_lanes(run_lanes),
  .done_remaining(done_remaining),
  .issue_off(issue_state == ISS_OFF),
  .issue_busy(issue_state inside {ISS_HIGH, ISS_WRAP, ISS_OFFER}),
  .issue_remaining(issue_remaining),
  .issue_npos(issue_npos),
  .issue_last(issue_last),
  .bat_valid(bat_valid),
  .bat_ready(bat_ready),
  .bat_type(bat_type),
  .bat_codes(bat_codes),
  .bat_code_first(bat_code_first),
  .bat_npos(bat_npos),
  .flag_write(flag_write),
  .flag_done(flag_done),
  .flag_last(flag_last)
);
