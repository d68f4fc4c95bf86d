// Cell searcher

module srch #(
  parameter int LANES = 24
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  input  logic [19:0] tmr_time,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [63:0] job_data,
  input  logic        job_last,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic [2:0]  cfg_awprot,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  input  logic [2:0]  cfg_arprot,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        cfg_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // resets
  logic rst_core;
  logic rst_cfg;

  // capture
  logic [23:0] captured;
  logic [23:0] smp_count;
  logic [19:0] tmr_now;
  logic tmr_new;
  logic slot_tick;
  logic sf_tick;
  logic [23:0] slot_anchor;
  logic [23:0] sf_anchor;
  logic [3:0] slot_number;
  logic ring_rd_en;
  logic [10:0] ring_rd_addr;
  logic [63:0] ring_rd_data;

  // code unit
  logic cg_load;
  logic [2:0] cg_type;
  logic [5:0] cg_codes;
  logic [4:0] cg_code_first;
  logic [5:0] cg_group;
  logic [15:0] cg_phase;
  logic cg_ready;
  logic cg_step;
  logic [63:0] cg_chips;
  logic tbl_req;
  logic [7:0] tbl_addr;
  logic tbl_gnt;
  logic tbl_rvalid;
  logic [31:0] tbl_rdata;
  logic acc_req;
  logic acc_we;
  logic [7:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0] acc_wstrb;
  logic acc_ack;
  logic [31:0] acc_rdata;

  // batches
  logic bat_valid;
  logic bat_ready;
  logic [23:0] bat_first;
  logic [2:0] bat_type;
  logic [5:0] bat_codes;
  logic [4:0] bat_code_first;
  logic [5:0] bat_group;
  logic [15:0] bat_phase;
  logic [3:0] bat_shift;
  logic [5:0] bat_npos;
  logic [12:0] bat_eaddr;
  logic bat_add;
  logic bat_start;
  logic bat_end;
  logic bat_done;
  logic bat_overrun;
  logic abort;
  logic idle;

  // lane results and energies
  logic hold_valid;
  logic signed [17:0] hold_i;
  logic signed [17:0] hold_q;
  logic [3:0] hold_shift;
  logic [12:0] hold_addr;
  logic hold_add;
  logic hold_last;
  logic nrg_valid;
  logic [15:0] nrg_value;
  logic [12:0] nrg_addr;
  logic nrg_add;
  logic nrg_last;
  logic nrg_stored;

  // energy readout
  logic ro_start;
  logic [12:0] ro_base;
  logic [12:0] ro_count;
  logic ro_abort;
  logic ro_valid;
  logic [15:0] ro_value;
  logic [12:0] ro_index;
  logic ro_last;

  // group decoder
  logic ld_valid;
  logic [3:0] ld_index;
  logic [15:0] ld_value;
  logic upd_start;
  logic [3:0] upd_slot;
  logic upd_first;
  logic upd_pause;
  logic upd_done;
  logic upd_paused;
  logic hro_start;
  logic hro_abort;
  logic hro_valid;
  logic [23:0] hro_value;
  logic [12:0] hro_index;
  logic hro_last;

  // sorter and reports
  logic peak_clear;
  logic cand_valid;
  logic [23:0] cand_value;
  logic [12:0] cand_index;
  logic [3:0] pk_sel;
  logic [23:0] pk_value;
  logic [12:0] pk_index;
  logic rq_valid;
  logic rq_ready;
  logic [63:0] rq_header;
  logic rq_done;
  logic [8:0] q_words;
  logic q_reports;

  // status
  logic [2:0] normal_free;
  logic [1:0] gap_free;
  logic job_running;
  logic job_saved;
  logic [15:0] dropped;
  logic [23:0] pass_cycles;
  logic [15:0] preempt_cycles;

  // Scan chains are stitched after placement, so their outputs are tied here.
  assign scan_out = '0;

  srch_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(rst_core)
  );

  srch_reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_async_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n(rst_cfg)
  );

  srch_capture u_capture (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .tmr_time(tmr_time),
    .captured(captured),
    .smp_count(smp_count),
    .tmr_now(tmr_now),
    .tmr_new(tmr_new),
    .slot_tick(slot_tick),
    .sf_tick(sf_tick),
    .slot_anchor(slot_anchor),
    .sf_anchor(sf_anchor),
    .slot_number(slot_number),
    .ring_rd_en(ring_rd_en),
    .ring_rd_addr(ring_rd_addr),
    .ring_rd_data(ring_rd_data)
  );

  srch_code u_code (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .cg_load(cg_load),
    .cg_type(cg_type),
    .cg_codes(cg_codes),
    .cg_code_first(cg_code_first),
    .cg_group(cg_group),
    .cg_phase(cg_phase),
    .cg_ready(cg_ready),
    .cg_step(cg_step),
    .cg_abort(abort),
    .cg_chips(cg_chips),
    .tbl_req(tbl_req),
    .tbl_addr(tbl_addr),
    .tbl_gnt(tbl_gnt),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_wstrb(acc_wstrb),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

  srch_array #(
    .LANES(LANES)
  ) u_array (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .bat_valid(bat_valid),
    .bat_ready(bat_ready),
    .bat_first(bat_first),
    .bat_type(bat_type),
    .bat_codes(bat_codes),
    .bat_code_first(bat_code_first),
    .bat_group(bat_group),
    .bat_phase(bat_phase),
    .bat_shift(bat_shift),
    .bat_npos(bat_npos),
    .bat_eaddr(bat_eaddr),
    .bat_add(bat_add),
    .bat_start(bat_start),
    .bat_end(bat_end),
    .bat_done(bat_done),
    .bat_overrun(bat_overrun),
    .abort(abort),
    .idle(idle),
    .captured(captured),
    .ring_rd_en(ring_rd_en),
    .ring_rd_addr(ring_rd_addr),
    .ring_rd_data(ring_rd_data),
    .cg_load(cg_load),
    .cg_type(cg_type),
    .cg_codes(cg_codes),
    .cg_code_first(cg_code_first),
    .cg_group(cg_group),
    .cg_phase(cg_phase),
    .cg_ready(cg_ready),
    .cg_step(cg_step),
    .cg_chips(cg_chips),
    .hold_valid(hold_valid),
    .hold_i(hold_i),
    .hold_q(hold_q),
    .hold_shift(hold_shift),
    .hold_addr(hold_addr),
    .hold_add(hold_add),
    .hold_last(hold_last),
    .nrg_stored(nrg_stored)
  );

  srch_energy u_energy (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .hold_valid(hold_valid),
    .hold_i(hold_i),
    .hold_q(hold_q),
    .hold_shift(hold_shift),
    .hold_addr(hold_addr),
    .hold_add(hold_add),
    .hold_last(hold_last),
    .nrg_valid(nrg_valid),
    .nrg_value(nrg_value),
    .nrg_addr(nrg_addr),
    .nrg_add(nrg_add),
    .nrg_last(nrg_last)
  );

  srch_accum u_accum (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .nrg_valid(nrg_valid),
    .nrg_value(nrg_value),
    .nrg_addr(nrg_addr),
    .nrg_add(nrg_add),
    .nrg_last(nrg_last),
    .nrg_stored(nrg_stored),
    .ro_start(ro_start),
    .ro_base(ro_base),
    .ro_count(ro_count),
    .ro_abort(ro_abort),
    .ro_valid(ro_valid),
    .ro_value(ro_value),
    .ro_index(ro_index),
    .ro_last(ro_last)
  );

  srch_groups u_groups (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_index(ld_index),
    .ld_value(ld_value),
    .upd_start(upd_start),
    .upd_slot(upd_slot),
    .upd_first(upd_first),
    .upd_pause(upd_pause),
    .upd_done(upd_done),
    .upd_paused(upd_paused),
    .tbl_req(tbl_req),
    .tbl_addr(tbl_addr),
    .tbl_gnt(tbl_gnt),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata),
    .hro_start(hro_start),
    .hro_abort(hro_abort),
    .hro_valid(hro_valid),
    .hro_value(hro_value),
    .hro_index(hro_index),
    .hro_last(hro_last)
  );

  srch_peaks u_peaks (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .clear(peak_clear),
    .cand_valid(cand_valid),
    .cand_value(cand_value),
    .cand_index(cand_index),
    .rd_sel(pk_sel),
    .rd_value(pk_value),
    .rd_index(pk_index)
  );

  srch_report u_report (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_header(rq_header),
    .pk_sel(pk_sel),
    .pk_value(pk_value),
    .pk_index(pk_index),
    .rq_done(rq_done),
    .q_words(q_words),
    .q_reports(q_reports),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last)
  );

  srch_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .captured(captured),
    .smp_count(smp_count),
    .tmr_now(tmr_now),
    .tmr_new(tmr_new),
    .slot_tick(slot_tick),
    .sf_tick(sf_tick),
    .slot_anchor(slot_anchor),
    .sf_anchor(sf_anchor),
    .slot_number(slot_number),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .job_last(job_last),
    .bat_valid(bat_valid),
    .bat_ready(bat_ready),
    .bat_first(bat_first),
    .bat_type(bat_type),
    .bat_codes(bat_codes),
    .bat_code_first(bat_code_first),
    .bat_group(bat_group),
    .bat_phase(bat_phase),
    .bat_shift(bat_shift),
    .bat_npos(bat_npos),
    .bat_eaddr(bat_eaddr),
    .bat_add(bat_add),
    .bat_start(bat_start),
    .bat_end(bat_end),
    .bat_done(bat_done),
    .bat_overrun(bat_overrun),
    .abort(abort),
    .idle(idle),
    .ro_start(ro_start),
    .ro_base(ro_base),
    .ro_count(ro_count),
    .ro_valid(ro_valid),
    .ro_value(ro_value),
    .ro_index(ro_index),
    .ro_last(ro_last),
    .ro_abort(ro_abort),
    .ld_valid(ld_valid),
    .ld_index(ld_index),
    .ld_value(ld_value),
    .upd_start(upd_start),
    .upd_slot(upd_slot),
    .upd_first(upd_first),
    .upd_pause(upd_pause),
    .upd_done(upd_done),
    .upd_paused(upd_paused),
    .hro_start(hro_start),
    .hro_abort(hro_abort),
    .hro_valid(hro_valid),
    .hro_value(hro_value),
    .hro_index(hro_index),
    .hro_last(hro_last),
    .peak_clear(peak_clear),
    .cand_valid(cand_valid),
    .cand_value(cand_value),
    .cand_index(cand_index),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_header(rq_header),
    .rq_done(rq_done),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .normal_free(normal_free),
    .gap_free(gap_free),
    .job_running(job_running),
    .job_saved(job_saved),
    .dropped(dropped),
    .pass_cycles(pass_cycles),
    .preempt_cycles(preempt_cycles)
  );

  srch_cfg #(
    .LANES(LANES)
  ) u_cfg (
    .clk(clk_core),
    .rst_n(rst_core),
    .scan_en(scan_en),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .status_normal_free(normal_free),
    .status_gap_free(gap_free),
    .status_running(job_running),
    .status_saved(job_saved),
    .dropped_count(dropped),
    .smp_count(smp_count),
    .pass_cycles(pass_cycles),
    .preempt_cycles(preempt_cycles),
    .q_words(q_words),
    .q_reports(q_reports),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_wstrb(acc_wstrb),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

endmodule
