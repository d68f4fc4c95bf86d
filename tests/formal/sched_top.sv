// Scheduler with free inputs

module sched_top (
  input logic        clk,
  input logic        rst_n,
  input logic [23:0] captured,
  input logic [23:0] smp_count,
  input logic [19:0] tmr_now,
  input logic        tmr_new,
  input logic        slot_tick,
  input logic        sf_tick,
  input logic [23:0] slot_anchor,
  input logic [23:0] sf_anchor,
  input logic [3:0]  slot_number,
  input logic        job_valid,
  input logic [63:0] job_data,
  input logic        job_last,
  input logic        bat_ready,
  input logic        bat_start,
  input logic        bat_end,
  input logic        bat_done,
  input logic        bat_overrun,
  input logic        idle,
  input logic        ro_valid,
  input logic [15:0] ro_value,
  input logic [12:0] ro_index,
  input logic        ro_last,
  input logic        upd_done,
  input logic        upd_paused,
  input logic        hro_valid,
  input logic [23:0] hro_value,
  input logic [12:0] hro_index,
  input logic        hro_last,
  input logic        rq_ready,
  input logic        rq_done,
  input logic        rpt_valid,
  input logic        rpt_ready
);

  srch_sched u_sched (
    .clk, .scan_en(1'b0), .rst_n, .captured, .smp_count, .tmr_now, .tmr_new, .slot_tick, .sf_tick,
    .slot_anchor, .sf_anchor, .slot_number,
    .job_valid, .job_ready(), .job_data, .job_last,
    .bat_valid(), .bat_ready, .bat_first(), .bat_type(), .bat_codes(), .bat_code_first(),
    .bat_group(), .bat_phase(), .bat_shift(), .bat_npos(), .bat_eaddr(), .bat_add(),
    .bat_start, .bat_end, .bat_done, .bat_overrun, .abort(), .idle,
    .ro_start(), .ro_base(), .ro_count(), .ro_valid, .ro_value, .ro_index, .ro_last, .ro_abort(),
    .ld_valid(), .ld_index(), .ld_value(), .upd_start(), .upd_slot(), .upd_first(), .upd_pause(),
    .upd_done, .upd_paused, .hro_start(), .hro_abort(), .hro_valid, .hro_value, .hro_index, .hro_last,
    .peak_clear(), .cand_valid(), .cand_value(), .cand_index(),
    .rq_valid(), .rq_ready, .rq_header(), .rq_done, .rpt_valid, .rpt_ready,
    .normal_free(), .gap_free(), .job_running(), .job_saved(), .dropped(), .pass_cycles(),
    .preempt_cycles()
  );

endmodule
