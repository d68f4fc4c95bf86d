// Job scheduler

module srch_sched #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic [23:0] captured,
  input  logic [23:0] smp_count,
  input  logic [19:0] tmr_now,
  input  logic        tmr_new,
  input  logic        slot_tick,
  input  logic        sf_tick,
  input  logic [23:0] slot_anchor,
  input  logic [23:0] sf_anchor,
  input  logic [3:0]  slot_number,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [63:0] job_data,
  input  logic        job_last,

  output logic        bat_valid,
  input  logic        bat_ready,
  output logic [23:0] bat_first,
  output logic [2:0]  bat_type,
  output logic [5:0]  bat_codes,
  output logic [4:0]  bat_code_first,
  output logic [5:0]  bat_group,
  output logic [15:0] bat_phase,
  output logic [3:0]  bat_shift,
  output logic [5:0]  bat_npos,
  output logic [12:0] bat_eaddr,
  output logic        bat_add,
  input  logic        bat_start,
  input  logic        bat_end,
  input  logic        bat_done,
  input  logic        bat_overrun,
  output logic        abort,
  input  logic        idle,

  output logic        ro_start,
  output logic [12:0] ro_base,
  output logic [12:0] ro_count,
  input  logic        ro_valid,
  input  logic [15:0] ro_value,
  input  logic [12:0] ro_index,
  input  logic        ro_last,
  output logic        ro_abort,

  output logic        ld_valid,
  output logic [3:0]  ld_index,
  output logic [15:0] ld_value,
  output logic        upd_start,
  output logic [3:0]  upd_slot,
  output logic        upd_first,
  output logic        upd_pause,
  input  logic        upd_done,
  input  logic        upd_paused,
  output logic        hro_start,
  output logic        hro_abort,
  input  logic        hro_valid,
  input  logic [23:0] hro_value,
  input  logic [12:0] hro_index,
  input  logic        hro_last,

  output logic        peak_clear,
  output logic        cand_valid,
  output logic [23:0] cand_value,
  output logic [12:0] cand_index,

  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [63:0] rq_header,
  input  logic        rq_done,
  input  logic        rpt_valid,
  input  logic        rpt_ready,

  output logic [2:0]  normal_free,
  output logic [1:0]  gap_free,
  output logic        job_running,
  output logic        job_saved,
  output logic [15:0] dropped,
  output logic [23:0] pass_cycles,
  output logic [15:0] preempt_cycles
);

  import srch_pkg::*;

  // Cycles from tmr_time at the pin to tmr_now, then a local register and the two stages of the
  // window test. The wait counter of a gap job starts from this value when its window opens.
  localparam int TIMER_DELAY = 3;
  localparam int WINDOW_DELAY = TIMER_DELAY + 3;

  localparam int FIFO_DEPTH = 8;

  // A period waits until its last batch's samples are captured, so its batches then run back
  // to back. The wait stops 64 samples short of the overrun limit, which leaves the array time
  // to start the first batch of a period wider than the ring allows.
  localparam logic [12:0] GATE_LIMIT = 13'(OVERRUN_MARGIN - 64);
  localparam logic [23:0] SMP_HALF = 24'(SMP_MOD / 2);
  localparam logic signed [20:0] TMR_BELOW_HALF = -21'(TMR_HALF);
  localparam logic [8:0] READOUT_ROOM = 9'(REPORT_WORDS + 1);
  localparam logic [8:0] REJECT_ROOM = 9'd2;

  typedef struct packed {
    logic [7:0]  id;
    logic [2:0]  kind;
    logic        gap;
    logic [3:0]  shift;
    logic [5:0]  codes;
    logic [4:0]  code_first;
    logic [5:0]  group;
    logic [15:0] phase;
    logic [12:0] positions;
    logic [12:0] count;
    logic [7:0]  periods;
    logic [12:0] offset;
    logic [12:0] region;
  } job_t;

  typedef struct packed {
    logic [2:0] status;
    logic       gap;
    logic [2:0] kind;
    logic [7:0] id;
    logic [4:0] entries;
  } report_t;

  typedef enum logic [1:0] {
    PHASE_BATCHES,
    PHASE_LOAD,
    PHASE_UPDATE,
    PHASE_READOUT
  } work_phase_t;

  // build the lane tables
  function automatic logic [383:0] lanes_table();
    logic [383:0] result;
    result = '0;
    for (int codes = 1; codes < 64; codes++) begin
      result[codes * 6 +: 6] = 6'(LANES / codes);
    end
    return result;
  endfunction

  function automatic logic [383:0] step_table();
    logic [383:0] result;
    result = '0;
    for (int codes = 1; codes < 64; codes++) begin
      result[codes * 6 +: 6] = 6'((LANES / codes) * codes);
    end
    return result;
  endfunction

  function automatic logic [63:0] divisor_table();
    logic [63:0] result;
    result = '0;
    for (int codes = 1; codes < 64; codes++) begin
      result[codes] = (LANES % codes) == 0;
    end
    return result;
  endfunction

  localparam logic [383:0] LANES_PER_CODE = lanes_table();
  localparam logic [383:0] BATCH_STEP = step_table();
  localparam logic [63:0] LANE_DIVISORS = divisor_table();

  function automatic logic [5:0] code_count(input logic [2:0] kind, input logic [5:0] codes);
    case (kind)
      TYPE_PSC: return 6'd1;
      TYPE_SSC: return 6'(SSC_CODES);
      TYPE_SCR: return 6'(SCR_CODES);
      default: return codes;
    endcase
  endfunction

  function automatic logic [23:0] sample_wrap(input logic [24:0] sum);
    if (sum >= 25'(SMP_MOD)) begin
      return 24'(sum - 25'(SMP_MOD));
    end
    return sum[23:0];
  endfunction

  // A timer difference, taken modulo 1,036,800, is below half a wrap when it lies in
  // [0, 518,400) or below -518,400, because a wrap is exactly two halves.
  function automatic logic in_half(input logic [20:0] difference);
    if (difference[20]) begin
      return signed'(difference) < TMR_BELOW_HALF;
    end
    return difference[19:0] < 20'(TMR_HALF);
  endfunction

  // take descriptor beats
  typedef enum logic [1:0] {
    IN_RECEIVE,
    IN_CHECK,
    IN_SUMMARY,
    IN_DECIDE
  } input_state_t;

  input_state_t input_state;
  logic input_stall;
  logic port_take;
  logic [2:0] port_index;
  logic [59:0] port_data;
  logic [55:0] beat0;
  logic [47:0] beat1;
  logic [59:0] beat2;
  logic [2:0] beat_count;
  logic length_bad;

  logic [7:0] desc_id;
  logic [2:0] desc_kind;
  logic desc_gap;
  logic [3:0] desc_shift;
  logic [4:0] desc_code_first;
  logic [12:0] desc_positions;
  logic [7:0] desc_periods;
  logic [12:0] desc_offset;
  logic [12:0] desc_region;
  logic [5:0] desc_group;
  logic [15:0] desc_phase;
  logic [19:0] desc_win_start;
  logic [19:0] desc_win_end;
  logic [19:0] desc_anchor_time;

  assign desc_id = beat0[7:0];
  assign desc_kind = beat0[10:8];
  assign desc_gap = beat0[11];
  assign desc_shift = beat0[15:12];
  assign desc_code_first = beat0[26:22];
  assign desc_positions = beat0[44:32];
  assign desc_periods = beat0[55:48];
  assign desc_offset = beat1[12:0];
  assign desc_region = beat1[25:13];
  assign desc_group = beat1[31:26];
  assign desc_phase = beat1[47:32];
  assign desc_win_start = beat2[19:0];
  assign desc_win_end = beat2[39:20];
  assign desc_anchor_time = beat2[59:40];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_state <= IN_RECEIVE;
      job_ready <= 1'b0;
      beat_count <= '0;
      length_bad <= 1'b0;
    end else begin
      case (input_state)
        IN_RECEIVE: begin
          job_ready <= 1'b1;
          if (job_valid && job_ready) begin
            if (job_last) begin
              length_bad <= beat_count != 3'd3;
              job_ready <= 1'b0;
              input_state <= IN_CHECK;
            end else if (beat_count != 3'd4) begin
              beat_count <= beat_count + 3'd1;
            end
          end
        end
        IN_CHECK: begin
          input_state <= IN_SUMMARY;
        end
        IN_SUMMARY: begin
          input_state <= IN_DECIDE;
        end
        IN_DECIDE: begin
          if (!input_stall) begin
            beat_count <= '0;
            job_ready <= 1'b1;
            input_state <= IN_RECEIVE;
          end
        end
      endcase
    end
  end

  // register the port
  // Beats reach their registers one cycle after the handshake. Beat 3 is never stored, so the
  // checks below still see the whole descriptor in the cycle after job_last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_take <= 1'b0;
    end else begin
      port_take <= job_valid && job_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_index <= beat_count;
    port_data <= job_data[59:0];
  end

  // gate the beat registers
  // The code count and the low halves of the window differences below load with their beat and
  // share its gate.
  logic beat0_load;
  logic beat1_load;
  logic beat2_load;
  logic beat0_clk;
  logic beat1_clk;
  logic beat2_clk;

  assign beat0_load = port_take && port_index == 3'd0;
  assign beat1_load = port_take && port_index == 3'd1;
  assign beat2_load = port_take && port_index == 3'd2;

  srch_icg u_beat0_icg (
    .clk(clk),
    .en(beat0_load),
    .test_en(scan_en),
    .gclk(beat0_clk)
  );

  srch_icg u_beat1_icg (
    .clk(clk),
    .en(beat1_load),
    .test_en(scan_en),
    .gclk(beat1_clk)
  );

  srch_icg u_beat2_icg (
    .clk(clk),
    .en(beat2_load),
    .test_en(scan_en),
    .gclk(beat2_clk)
  );

  always_ff @(posedge beat0_clk) begin
    if (beat0_load) begin
      beat0 <= port_data[55:0];
    end
  end

  always_ff @(posedge beat1_clk) begin
    if (beat1_load) begin
      beat1 <= port_data[47:0];
    end
  end

  always_ff @(posedge beat2_clk) begin
    if (beat2_load) begin
      beat2 <= port_data;
    end
  end

  // check the descriptor
  // The code count and the lower halves of the window differences are taken from the port
  // register as beats 0 and 2 pass. The other stages run every cycle, and every flag has
  // settled by the decision however closely the beats follow each other.
  logic [5:0] desc_codes;
  logic [14:0] product_pair [3];
  logic [16:0] product_low;
  logic [14:0] product_high;
  logic [18:0] desc_product;
  logic [10:0] window_low;
  logic [10:0] anchor_low;
  logic [13:0] desc_room;
  logic [20:0] window_span;
  logic [20:0] anchor_span;
  logic flag_kind;
  logic flag_positions;
  logic flag_periods;
  logic flag_offset;
  logic flag_region;
  logic flag_phase;
  logic flag_codes;
  logic flag_timer;
  logic flag_fields;
  logic flag_extent;
  logic flag_window;

  always_ff @(posedge beat0_clk) begin
    if (beat0_load) begin
      desc_codes <= code_count(port_data[10:8], port_data[21:16]);
    end
  end

  always_ff @(posedge beat2_clk) begin
    if (beat2_load) begin
      window_low <= {1'b0, port_data[29:20]} - {1'b0, port_data[9:0]};
      anchor_low <= {1'b0, port_data[29:20]} - {1'b0, port_data[49:40]};
    end
  end

  // multiply positions by the code count, two bits of it at a time
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      product_pair[i] <= 15'(desc_positions & {13{desc_codes[2 * i]}}) + {1'b0, desc_codes[2 * i + 1] ? desc_positions : 13'd0, 1'b0};
    end
    product_low <= 17'(product_pair[0]) + {product_pair[1], 2'b00};
    product_high <= product_pair[2];
    desc_product <= 19'(product_low) + {product_high, 4'b0000};
    desc_room <= 14'(ENERGIES) - 14'(desc_region);
  end

  // finish the window differences on their upper halves
  always_ff @(posedge clk) begin
    window_span <= {11'({1'b0, desc_win_end[19:10]} - {1'b0, desc_win_start[19:10]} - 11'(window_low[10])), window_low[9:0]};
    anchor_span <= {11'({1'b0, desc_win_end[19:10]} - {1'b0, desc_anchor_time[19:10]} - 11'(anchor_low[10])), anchor_low[9:0]};
  end

  always_ff @(posedge clk) begin
    flag_kind <= desc_kind > TYPE_MIDAMBLE;
    flag_positions <= desc_positions == '0;
    flag_periods <= desc_periods == '0;
    flag_offset <= desc_offset >= 13'(RING_SAMPLES);
    flag_region <= desc_region >= 13'(ENERGIES);
    flag_phase <= desc_phase >= 16'(FRAME_CHIPS);
    case (desc_kind)
      TYPE_SSC: flag_codes <= desc_positions != 13'd1;
      TYPE_SYNCDL: flag_codes <= !LANE_DIVISORS[desc_codes] || (7'(desc_code_first) + 7'(desc_codes) > 7'(SYNCDL_CODES));
      TYPE_MIDAMBLE: flag_codes <= !LANE_DIVISORS[desc_codes] || (7'(desc_code_first) + 7'(desc_codes) > 7'(MIDAMBLE_CODES));
      default: flag_codes <= 1'b0;
    endcase
    flag_timer <= desc_gap
                  && (desc_win_start >= 20'(TMR_MOD) || desc_win_end >= 20'(TMR_MOD) || desc_anchor_time >= 20'(TMR_MOD));
    flag_fields <= flag_kind || flag_positions || flag_periods || flag_offset
                   || flag_region || flag_phase || flag_codes || flag_timer;
    flag_extent <= desc_product > 19'(desc_room);
    flag_window <= desc_gap && (window_span == '0 || !in_half(window_span) || anchor_span == '0 || !in_half(anchor_span));
  end

  // decide on the descriptor
  logic [8:0] avail;
  logic fifo_full;
  logic [2:0] normal_count;
  logic gap_valid [GAP_DEPTH];

  logic deciding;
  logic input_claim;
  logic desc_bad;
  logic accept_gap;
  logic accept_normal;
  logic reject;
  logic reject_report;
  logic reject_drop;
  logic input_commit;
  logic [2:0] reject_status;
  job_t desc_job;

  assign deciding = input_state == IN_DECIDE;
  assign input_claim = input_state == IN_SUMMARY || input_state == IN_DECIDE;
  assign desc_bad = length_bad || flag_fields || flag_extent || flag_window;
  assign accept_gap = !desc_bad && desc_gap && !(gap_valid[0] && gap_valid[1]) && avail >= READOUT_ROOM;
  assign accept_normal = !desc_bad && !desc_gap && normal_count != 3'(NORMAL_DEPTH);
  assign reject = !accept_gap && !accept_normal;
  assign reject_report = reject && avail >= REJECT_ROOM;
  assign reject_drop = reject && avail < REJECT_ROOM;
  assign input_stall = reject_report && fifo_full;
  assign input_commit = deciding && !input_stall;
  assign reject_status = desc_bad ? STATUS_BAD[2:0] : STATUS_QUEUE_FULL[2:0];

  assign desc_job.id = desc_id;
  assign desc_job.kind = desc_kind;
  assign desc_job.gap = desc_gap;
  assign desc_job.shift = desc_shift;
  assign desc_job.codes = desc_codes;
  assign desc_job.code_first = desc_code_first;
  assign desc_job.group = desc_group;
  assign desc_job.phase = desc_phase;
  assign desc_job.positions = desc_positions;
  assign desc_job.count = desc_product[12:0];
  assign desc_job.periods = desc_periods;
  assign desc_job.offset = desc_offset;
  assign desc_job.region = desc_region;

  // keep the normal queue
  job_t [NORMAL_DEPTH-1:0] normal_job;
  logic [1:0] normal_head;
  logic normal_push;
  logic take_normal;

  assign normal_push = input_commit && accept_normal;

  // gate each entry by its own write
  logic [NORMAL_DEPTH-1:0] normal_load;

  for (genvar i = 0; i < NORMAL_DEPTH; i++) begin : g_normal_job
    logic normal_clk;

    assign normal_load[i] = normal_push && normal_head + normal_count[1:0] == 2'(i);

    srch_icg u_normal_job_icg (
      .clk(clk),
      .en(normal_load[i]),
      .test_en(scan_en),
      .gclk(normal_clk)
    );

    always_ff @(posedge normal_clk) begin
      if (normal_load[i]) begin
        normal_job[i] <= desc_job;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_head <= '0;
      normal_count <= '0;
    end else begin
      if (take_normal) begin
        normal_head <= normal_head + 2'd1;
      end
      normal_count <= normal_count + 3'(normal_push) - 3'(take_normal);
    end
  end

  // keep the gap queue
  job_t [GAP_DEPTH-1:0] gap_job;
  logic [GAP_DEPTH-1:0][19:0] gap_win_start;
  logic [GAP_DEPTH-1:0][19:0] gap_win_end;
  logic [GAP_DEPTH-1:0][19:0] gap_anchor_time;
  logic gap_anchor_valid [GAP_DEPTH];
  logic [GAP_DEPTH-1:0][23:0] gap_anchor;
  logic [GAP_DEPTH-1:0][3:0] gap_anchor_slot;
  logic gap_younger [GAP_DEPTH];
  logic [20:0] gap_since_start [GAP_DEPTH];
  logic [20:0] gap_since_end [GAP_DEPTH];
  logic [20:0] gap_since_anchor [GAP_DEPTH];
  logic gap_anchor_passed [GAP_DEPTH];
  logic gap_lost [GAP_DEPTH];
  logic gap_open [GAP_DEPTH];
  logic gap_closed [GAP_DEPTH];
  logic gap_hit [GAP_DEPTH];
  logic [1:0] gap_settle [GAP_DEPTH];
  logic [15:0] gap_wait [GAP_DEPTH];
  logic gap_ready [GAP_DEPTH];
  logic gap_missed [GAP_DEPTH];
  logic gap_removed [GAP_DEPTH];
  logic [19:0] timer_value;
  logic timer_changed;
  logic [23:0] sample_value;
  logic [3:0] slot_value;
  logic [23:0] smp_count_delayed;
  logic [3:0] slot_number_delayed;

  logic gap_insert_index;
  logic gap_ready_any;
  logic gap_take_index;
  logic missed_request;
  logic missed_index;
  logic missed_grant;
  logic take_gap;
  logic preempt;

  // A job whose anchor time went by before it was queued can never latch its anchor, so it ends MISSED.
  always_comb begin
    for (int i = 0; i < GAP_DEPTH; i++) begin
      gap_lost[i] = gap_anchor_passed[i] && !gap_anchor_valid[i];
      gap_ready[i] = gap_valid[i] && gap_settle[i] == 2'd2 && gap_open[i] && !gap_lost[i];
      gap_missed[i] = gap_valid[i] && gap_settle[i] == 2'd2 && (gap_closed[i] || gap_lost[i]);
    end
  end

  assign gap_insert_index = gap_valid[0];
  assign gap_ready_any = gap_ready[0] || gap_ready[1];
  assign gap_take_index = (gap_ready[0] && gap_ready[1]) ? gap_younger[0] : gap_ready[1];
  assign missed_request = gap_missed[0] || gap_missed[1];
  assign missed_index = !gap_missed[0];

  always_comb begin
    for (int i = 0; i < GAP_DEPTH; i++) begin
      gap_removed[i] = (take_gap && gap_take_index == 1'(i)) || (missed_grant && missed_index == 1'(i));
    end
  end

  // copy the timer and sample counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_changed <= 1'b0;
    end else begin
      timer_changed <= tmr_new;
    end
  end

  always_ff @(posedge clk) begin
    timer_value <= tmr_now;
    sample_value <= smp_count;
    slot_value <= slot_number;
  end

  always_ff @(posedge clk) begin
    smp_count_delayed <= sample_value;
    slot_number_delayed <= slot_value;
    for (int i = 0; i < GAP_DEPTH; i++) begin
      gap_since_start[i] <= {1'b0, timer_value} - {1'b0, gap_win_start[i]};
      gap_since_end[i] <= {1'b0, timer_value} - {1'b0, gap_win_end[i]};
      gap_open[i] <= in_half(gap_since_start[i]) && !in_half(gap_since_end[i]);
      gap_closed[i] <= in_half(gap_since_end[i]);
      gap_since_anchor[i] <= {1'b0, timer_value} - {1'b0, gap_anchor_time[i]};
      gap_anchor_passed[i] <= in_half(gap_since_anchor[i]) && gap_since_anchor[i] != '0;
      gap_hit[i] <= timer_changed && timer_value == gap_anchor_time[i];
    end
  end

  // gate each entry by its insert and by its anchor catch
  logic [GAP_DEPTH-1:0] gap_load;
  logic [GAP_DEPTH-1:0] gap_anchor_catch;
  logic [GAP_DEPTH-1:0] gap_anchor_load;

  for (genvar i = 0; i < GAP_DEPTH; i++) begin : g_gap_job
    logic gap_clk;
    logic gap_anchor_clk;

    assign gap_load[i] = input_commit && accept_gap && gap_insert_index == 1'(i);

    // The first cycle after an insert still compares the old anchor time.
    assign gap_anchor_catch[i] = gap_valid[i] && gap_hit[i] && gap_settle[i] != 2'd0 && !gap_anchor_valid[i];
    assign gap_anchor_load[i] = rst_n && gap_anchor_catch[i];

    srch_icg u_gap_job_icg (
      .clk(clk),
      .en(gap_load[i]),
      .test_en(scan_en),
      .gclk(gap_clk)
    );

    srch_icg u_gap_anchor_icg (
      .clk(clk),
      .en(gap_anchor_load[i]),
      .test_en(scan_en),
      .gclk(gap_anchor_clk)
    );

    always_ff @(posedge gap_clk) begin
      if (gap_load[i]) begin
        gap_job[i] <= desc_job;
        gap_win_start[i] <= desc_win_start;
        gap_win_end[i] <= desc_win_end;
        gap_anchor_time[i] <= desc_anchor_time;
      end
    end

    always_ff @(posedge gap_anchor_clk) begin
      if (gap_anchor_load[i]) begin
        gap_anchor[i] <= smp_count_delayed;
        gap_anchor_slot[i] <= slot_number_delayed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < GAP_DEPTH; i++) begin
        gap_valid[i] <= 1'b0;
        gap_younger[i] <= 1'b0;
        gap_settle[i] <= '0;
        gap_wait[i] <= 16'(WINDOW_DELAY);
        gap_anchor_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < GAP_DEPTH; i++) begin
        if (gap_settle[i] != 2'd2) begin
          gap_settle[i] <= gap_settle[i] + 2'd1;
        end
        if (!gap_ready[i]) begin
          gap_wait[i] <= 16'(WINDOW_DELAY);
        end else if (gap_wait[i] != '1) begin
          gap_wait[i] <= gap_wait[i] + 16'd1;
        end
        if (gap_anchor_catch[i]) begin
          gap_anchor_valid[i] <= 1'b1;
        end
        if (gap_removed[i]) begin
          gap_valid[i] <= 1'b0;
          gap_younger[1 - i] <= 1'b0;
        end
      end
      if (input_commit && accept_gap) begin
        gap_valid[gap_insert_index] <= 1'b1;
        gap_younger[gap_insert_index] <= gap_valid[!gap_insert_index] && !gap_removed[!gap_insert_index];
        gap_settle[gap_insert_index] <= '0;
        gap_wait[gap_insert_index] <= 16'(WINDOW_DELAY);
        gap_anchor_valid[gap_insert_index] <= 1'b0;
      end
    end
  end

  // count queue words
  // avail is the words of the measurement queue not yet taken at the report port, less 17 for every
  // gap job whose report is not yet queued and less the words held for a readout in progress.
  // A granted change reaches avail one cycle later, so no grant follows in that cycle, and the
  // other requests keep out of the two cycles before a descriptor decision.
  logic engine_request;
  logic engine_need_room;
  logic engine_hand_off;
  logic signed [5:0] engine_delta;
  logic engine_push;
  report_t engine_entry;
  logic engine_room;
  logic engine_grant;
  logic fail_hand;
  logic fail_wait;
  logic [2:0] fail_status;
  logic [2:0] fail_kind;
  logic [7:0] fail_id;
  logic fail_grant;
  logic dropped_request;
  logic dropped_grant;
  logic dropped_pending;
  logic [15:0] dropped_report_count;
  logic signed [5:0] avail_delta;
  logic signed [5:0] avail_change;
  logic change_pending;
  logic others_allowed;
  logic fifo_push;
  report_t fifo_entry;
  report_t [FIFO_DEPTH-1:0] fifo_data;
  logic [3:0] fifo_write;
  logic [3:0] fifo_read;
  logic fifo_empty;
  logic sorter_busy;
  job_t missed_job;

  assign fifo_full = (fifo_write[2:0] == fifo_read[2:0]) && (fifo_write[3] != fifo_read[3]);
  assign fifo_empty = fifo_write == fifo_read;
  assign engine_room = engine_need_room ? avail >= READOUT_ROOM : !engine_hand_off;
  assign others_allowed = !input_claim && !change_pending;
  assign engine_grant = engine_request && others_allowed && engine_room && !(engine_push && fifo_full)
                        && !(engine_need_room && (sorter_busy || preempt));
  assign missed_grant = missed_request && others_allowed && !engine_grant && !fifo_full;
  assign fail_grant = fail_wait && others_allowed && !engine_grant && !missed_grant && !fifo_full && avail != '0;
  assign dropped_request = dropped != '0 && !dropped_pending;
  assign dropped_grant = dropped_request && others_allowed && !engine_grant && !missed_grant && !fail_grant
                         && !fifo_full && avail != '0;
  assign missed_job = gap_job[missed_index];

  always_comb begin
    avail_delta = '0;
    fifo_push = 1'b0;
    fifo_entry = '0;
    if (deciding) begin
      fifo_entry.status = reject_status;
      fifo_entry.gap = desc_gap;
      fifo_entry.kind = desc_kind;
      fifo_entry.id = desc_id;
      if (input_commit && accept_gap) begin
        avail_delta = -6'sd17;
      end else if (input_commit && reject_report) begin
        avail_delta = -6'sd1;
        fifo_push = 1'b1;
      end
    end else if (engine_grant) begin
      avail_delta = engine_delta;
      fifo_push = engine_push;
      fifo_entry = engine_entry;
    end else if (missed_grant) begin
      avail_delta = 6'sd16;
      fifo_push = 1'b1;
      fifo_entry.status = STATUS_MISSED[2:0];
      fifo_entry.gap = 1'b1;
      fifo_entry.kind = missed_job.kind;
      fifo_entry.id = missed_job.id;
    end else if (fail_grant) begin
      avail_delta = -6'sd1;
      fifo_push = 1'b1;
      fifo_entry.status = fail_status;
      fifo_entry.kind = fail_kind;
      fifo_entry.id = fail_id;
    end else if (dropped_grant) begin
      avail_delta = -6'sd1;
      fifo_push = 1'b1;
      fifo_entry.status = STATUS_DROPPED[2:0];
    end
  end

  // hold a normal job's failure report until the queue has room
  // The job leaves the array at once, so a gap job can start while the report waits. No normal
  // job starts meanwhile, which keeps a single report waiting.
  assign fail_hand = engine_request && engine_hand_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_wait <= 1'b0;
    end else if (fail_hand) begin
      fail_wait <= 1'b1;
    end else if (fail_grant) begin
      fail_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fail_hand) begin
      fail_status <= engine_entry.status;
      fail_kind <= engine_entry.kind;
      fail_id <= engine_entry.id;
    end
  end

  // gate each entry by its own write
  logic [FIFO_DEPTH-1:0] fifo_load;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo_data
    logic fifo_clk;

    assign fifo_load[i] = fifo_push && fifo_write[2:0] == 3'(i);

    srch_icg u_fifo_data_icg (
      .clk(clk),
      .en(fifo_load[i]),
      .test_en(scan_en),
      .gclk(fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      if (fifo_load[i]) begin
        fifo_data[i] <= fifo_entry;
      end
    end
  end

  // hand reports to the report unit
  typedef enum logic [1:0] {
    RQ_IDLE,
    RQ_OFFER,
    RQ_WAIT
  } request_state_t;

  request_state_t request_state;
  report_t request_entry;
  logic request_is_done;
  logic request_is_dropped;
  logic [15:0] request_count;

  assign request_entry = fifo_data[fifo_read[2:0]];
  assign request_count = request_entry.status == STATUS_DROPPED[2:0] ? dropped_report_count : 16'd0;

  // gate the header and the dropped count
  logic header_load;
  logic count_load;
  logic header_clk;
  logic count_clk;

  assign header_load = rst_n && request_state == RQ_IDLE && !fifo_empty;
  assign count_load = rst_n && dropped_grant;

  srch_icg u_rq_header_icg (
    .clk(clk),
    .en(header_load),
    .test_en(scan_en),
    .gclk(header_clk)
  );

  srch_icg u_dropped_count_icg (
    .clk(clk),
    .en(count_load),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge header_clk) begin
    if (header_load) begin
      rq_header <= {16'd0, request_count, 11'd0, request_entry.entries, 1'b0, request_entry.status,
                    request_entry.gap, request_entry.kind, request_entry.id};
    end
  end

  always_ff @(posedge count_clk) begin
    if (count_load) begin
      dropped_report_count <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= 9'(QUEUE_WORDS);
      avail_change <= '0;
      change_pending <= 1'b0;
      dropped <= '0;
      dropped_pending <= 1'b0;
      fifo_write <= '0;
      fifo_read <= '0;
      sorter_busy <= 1'b0;
      request_state <= RQ_IDLE;
      rq_valid <= 1'b0;
      request_is_done <= 1'b0;
      request_is_dropped <= 1'b0;
    end else begin
      avail <= 9'(10'(avail) + 10'(rpt_valid && rpt_ready) + 10'(avail_change));
      avail_change <= avail_delta;
      change_pending <= (input_commit && (accept_gap || reject_report)) || engine_grant || missed_grant || fail_grant
                        || dropped_grant;
      if (fifo_push) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (input_commit && reject_drop && dropped != '1) begin
        dropped <= dropped + 16'd1;
      end
      if (dropped_grant) begin
        dropped <= '0;
        dropped_pending <= 1'b1;
      end
      if (engine_grant && engine_push && engine_entry.status == STATUS_DONE[2:0]) begin
        sorter_busy <= 1'b1;
      end
      case (request_state)
        RQ_IDLE: begin
          if (!fifo_empty) begin
            rq_valid <= 1'b1;
            request_is_done <= request_entry.status == STATUS_DONE[2:0];
            request_is_dropped <= request_entry.status == STATUS_DROPPED[2:0];
            fifo_read <= fifo_read + 4'd1;
            request_state <= RQ_OFFER;
          end
        end
        RQ_OFFER: begin
          if (rq_ready) begin
            rq_valid <= 1'b0;
            request_state <= RQ_WAIT;
          end
        end
        RQ_WAIT: begin
          if (rq_done) begin
            if (request_is_done) begin
              sorter_busy <= 1'b0;
            end
            if (request_is_dropped) begin
              dropped_pending <= 1'b0;
            end
            request_state <= RQ_IDLE;
          end
        end
        default: begin
          request_state <= RQ_IDLE;
        end
      endcase
    end
  end

  // run the jobs
  typedef enum logic [4:0] {
    ENG_IDLE,
    ENG_SETUP,
    ENG_COMPARE,
    ENG_CHECK,
    ENG_ANCHOR,
    ENG_TICK,
    ENG_BASE,
    ENG_BASE_HIGH,
    ENG_BASE_WRAP,
    ENG_PHASE,
    ENG_PHASE_WRAP,
    ENG_GO,
    ENG_RUN,
    ENG_HALT,
    ENG_ABORT_WAIT,
    ENG_LOAD,
    ENG_LOAD_WAIT,
    ENG_UPDATE_START,
    ENG_UPDATE,
    ENG_PAUSE,
    ENG_READY,
    ENG_CLEAR,
    ENG_STREAM_START,
    ENG_STREAM,
    ENG_RELEASE,
    ENG_SETTLE,
    ENG_REPORT,
    ENG_FAIL,
    ENG_SAVE
  } engine_state_t;

  engine_state_t engine_state;
  logic run_valid;
  job_t run_job;
  logic run_resumed;
  logic run_rebase;
  work_phase_t run_resume_phase;
  logic [5:0] run_lanes;
  logic [5:0] run_step;
  logic [4:0] run_entries;
  logic [3:0] run_slot0;
  logic [19:0] run_anchor_time;
  logic run_anchor_valid;
  logic [23:0] run_anchor;
  logic [3:0] run_anchor_slot;
  logic run_hit;
  logic tick_seen;
  logic [23:0] tick_anchor;
  logic [3:0] tick_slot;
  logic run_ssc;
  logic run_wcdma;
  logic [13:0] run_tail;
  logic [13:0] run_span_sum;
  logic [12:0] run_span;
  logic [13:0] run_end;
  logic [13:0] save_end;
  logic overlap;
  logic failing;
  logic readout_enter;
  logic release_enter;
  logic report_enter;
  logic fail_enter;
  logic [2:0] fail_next;
  logic [1:0] wait_count;
  work_phase_t save_phase_next;
  logic streaming;
  logic stream_hypotheses;
  logic loading;
  logic stream_last;
  logic take_saved;
  logic take_any;
  job_t take_job;

  logic [23:0] engine_anchor;
  logic [3:0] engine_slot;
  logic [12:0] engine_low;
  logic [24:0] engine_sum;
  logic signed [4:0] engine_slot_difference;
  logic [3:0] engine_distance;
  logic [16:0] engine_phase_sum;
  logic [23:0] engine_base;
  logic [15:0] engine_phase;

  logic save_valid;
  job_t save_job;
  work_phase_t save_phase;
  logic [3:0] save_slot0;
  logic [23:0] save_base;
  logic [3:0] save_slot;
  logic [7:0] save_period;
  logic [12:0] save_pos;
  logic [12:0] save_eaddr;
  logic [12:0] save_remaining;

  logic [7:0] done_period;
  logic [12:0] done_pos;
  logic [12:0] done_eaddr;
  logic [12:0] done_remaining;
  logic stage_done;
  logic [23:0] issue_base;
  logic [3:0] issue_slot;

  logic issue_load;
  logic issue_start;
  logic issue_advance;
  logic issue_halt;
  logic flush;
  logic stage_clear;

  assign run_ssc = run_job.kind == TYPE_SSC;
  assign run_wcdma = run_job.kind == TYPE_PSC || run_job.kind == TYPE_SSC || run_job.kind == TYPE_SCR;

  always_comb begin
    if (run_wcdma) begin
      run_tail = 14'(2 * BATCH_CHIPS_WCDMA + 2);
    end else if (run_job.kind == TYPE_SYNCDL) begin
      run_tail = 14'(2 * BATCH_CHIPS_SYNCDL + 2);
    end else begin
      run_tail = 14'(2 * BATCH_CHIPS_MIDAMBLE + 2);
    end
  end
  assign preempt = run_valid && !run_job.gap && gap_ready_any;
  assign stream_last = stream_hypotheses ? (hro_valid && hro_last) : (ro_valid && ro_last);

  // pick the next job
  assign take_gap = engine_state == ENG_IDLE && idle && gap_ready_any;
  assign take_saved = engine_state == ENG_IDLE && idle && !gap_ready_any && save_valid;
  assign take_normal = engine_state == ENG_IDLE && idle && !gap_ready_any && !save_valid && !fail_wait
                       && normal_count != '0;
  assign take_any = take_gap || take_saved || take_normal;

  always_comb begin
    if (take_gap) begin
      take_job = gap_job[gap_take_index];
    end else if (take_saved) begin
      take_job = save_job;
    end else begin
      take_job = normal_job[normal_head];
    end
  end

  // command batch issue and tracking
  assign issue_load = (engine_state == ENG_GO)
                      || (engine_state == ENG_CHECK && !overlap && run_rebase);
  assign issue_start = engine_state == ENG_GO;
  assign issue_advance = engine_state == ENG_UPDATE && upd_done && done_period != run_job.periods && !run_rebase;
  assign issue_halt = engine_state == ENG_HALT;
  assign flush = engine_state == ENG_ABORT_WAIT && wait_count == 2'd3 && idle && !bat_done && !bat_overrun;
  assign stage_clear = engine_state == ENG_RUN && stage_done && !preempt && !bat_overrun;

  assign readout_enter = (engine_state == ENG_CHECK && !overlap && run_resumed && run_resume_phase == PHASE_READOUT)
                      || (engine_state == ENG_RUN && !bat_overrun && !preempt && stage_done && !run_ssc)
                      || (engine_state == ENG_UPDATE && upd_done && done_period == run_job.periods);
  assign release_enter = engine_state == ENG_STREAM && !stream_last && preempt;
  assign report_enter = engine_state == ENG_SETTLE && wait_count == 2'd3;
  assign fail_enter = (engine_state == ENG_CHECK && overlap) || (engine_state == ENG_ABORT_WAIT && flush && failing);
  assign fail_next = engine_state == ENG_CHECK ? STATUS_OVERLAP[2:0] : STATUS_OVERRUN[2:0];

  // request queue room
  // A request is set on the way into ENG_READY, ENG_RELEASE, ENG_REPORT or ENG_FAIL and
  // cleared by its grant, or by the hand-off of a normal job's failure report, so the grant
  // does not wait for a decode of the engine state.
  logic engine_clear;
  logic engine_raise;
  logic engine_request_load;
  logic engine_request_clk;

  assign engine_clear = engine_grant || fail_hand || (engine_state == ENG_READY && preempt);
  assign engine_raise = (readout_enter && !run_job.gap) || release_enter || report_enter || fail_enter;
  assign engine_request_load = rst_n && !engine_clear && engine_raise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_request <= 1'b0;
    end else if (engine_clear) begin
      engine_request <= 1'b0;
    end else if (engine_raise) begin
      engine_request <= 1'b1;
    end
  end

  // gate the request's fields
  srch_icg u_engine_request_icg (
    .clk(clk),
    .en(engine_request_load),
    .test_en(scan_en),
    .gclk(engine_request_clk)
  );

  always_ff @(posedge engine_request_clk) begin
    if (engine_request_load) begin
      if (readout_enter && !run_job.gap) begin
        engine_need_room <= 1'b1;
        engine_hand_off <= 1'b0;
        engine_delta <= -6'sd17;
        engine_push <= 1'b0;
      end else if (release_enter) begin
        engine_need_room <= 1'b0;
        engine_hand_off <= 1'b0;
        engine_delta <= 6'sd17;
        engine_push <= 1'b0;
      end else if (report_enter) begin
        engine_need_room <= 1'b0;
        engine_hand_off <= 1'b0;
        engine_delta <= 6'sd16 - signed'({1'b0, run_entries});
        engine_push <= 1'b1;
        engine_entry <= {STATUS_DONE[2:0], run_job.gap, run_job.kind, run_job.id, run_entries};
      end else begin
        engine_need_room <= 1'b0;
        engine_hand_off <= !run_job.gap;
        engine_delta <= 6'sd16;
        engine_push <= 1'b1;
        engine_entry <= {fail_next, run_job.gap, run_job.kind, run_job.id, 5'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    run_hit <= timer_changed && timer_value == (take_gap ? gap_anchor_time[gap_take_index] : run_anchor_time);
  end

  // name the engine's load conditions
  logic tick_catch;
  logic run_anchor_catch;
  logic anchor_take;
  logic tick_take;
  logic tick_load;
  logic anchor_load;
  logic run_load;
  logic engine_load;
  logic readout_load;
  logic save_load;

  assign tick_catch = engine_state != ENG_IDLE && !tick_seen && (run_wcdma ? slot_tick : sf_tick);
  assign run_anchor_catch = run_valid && run_job.gap && !run_anchor_valid && run_hit;
  assign anchor_take = engine_state == ENG_ANCHOR && (!run_job.gap || run_anchor_valid);
  assign tick_take = engine_state == ENG_TICK && !preempt && tick_seen;

  assign tick_load = rst_n && tick_catch;
  assign anchor_load = rst_n && (run_anchor_catch || take_gap);
  assign run_load = rst_n && take_any;
  assign engine_load = rst_n && (take_saved || anchor_take || tick_take
                                 || engine_state inside {ENG_SETUP, ENG_COMPARE, ENG_CHECK, ENG_BASE, ENG_BASE_HIGH,
                                                         ENG_BASE_WRAP, ENG_PHASE, ENG_PHASE_WRAP});
  assign readout_load = rst_n && (engine_state == ENG_LOAD || (engine_state == ENG_STREAM_START && !run_ssc));
  assign save_load = rst_n && engine_state == ENG_SAVE;

  // gate the engine's holding registers
  logic tick_clk;
  logic anchor_clk;
  logic run_clk;
  logic engine_clk;
  logic readout_clk;
  logic save_clk;

  srch_icg u_tick_icg (
    .clk(clk),
    .en(tick_load),
    .test_en(scan_en),
    .gclk(tick_clk)
  );

  srch_icg u_anchor_icg (
    .clk(clk),
    .en(anchor_load),
    .test_en(scan_en),
    .gclk(anchor_clk)
  );

  srch_icg u_run_job_icg (
    .clk(clk),
    .en(run_load),
    .test_en(scan_en),
    .gclk(run_clk)
  );

  srch_icg u_engine_icg (
    .clk(clk),
    .en(engine_load),
    .test_en(scan_en),
    .gclk(engine_clk)
  );

  srch_icg u_readout_icg (
    .clk(clk),
    .en(readout_load),
    .test_en(scan_en),
    .gclk(readout_clk)
  );

  srch_icg u_save_job_icg (
    .clk(clk),
    .en(save_load),
    .test_en(scan_en),
    .gclk(save_clk)
  );

  // hold the first tick's anchor
  always_ff @(posedge tick_clk) begin
    if (tick_load) begin
      tick_anchor <= run_wcdma ? slot_anchor : sf_anchor;
      tick_slot <= slot_number;
    end
  end

  // latch the gap anchor, or take it from the queue
  always_ff @(posedge anchor_clk) begin
    if (anchor_load) begin
      if (run_anchor_catch) begin
        run_anchor <= smp_count_delayed;
        run_anchor_slot <= slot_number_delayed;
      end
      if (take_gap) begin
        run_anchor_time <= gap_anchor_time[gap_take_index];
        run_anchor <= gap_anchor_valid[gap_take_index] ? gap_anchor[gap_take_index] : smp_count_delayed;
        run_anchor_slot <= gap_anchor_valid[gap_take_index] ? gap_anchor_slot[gap_take_index] : slot_number_delayed;
      end
    end
  end

  // take the next job
  always_ff @(posedge run_clk) begin
    if (run_load) begin
      run_job <= take_job;
      run_resumed <= take_saved;
      run_resume_phase <= save_phase;
    end
  end

  // set up the job and its period
  always_ff @(posedge engine_clk) begin
    if (engine_load) begin
      if (take_saved) begin
        run_slot0 <= save_slot0;
        engine_base <= save_base;
        engine_slot <= save_slot;
        engine_phase <= save_job.phase;
      end

      case (engine_state)
        ENG_SETUP: begin
          run_lanes <= LANES_PER_CODE[run_job.codes * 6 +: 6];
          run_step <= BATCH_STEP[run_job.codes * 6 +: 6];
          if (run_ssc) begin
            run_entries <= 5'(REPORT_ENTRIES);
          end else if (run_job.count < 13'(REPORT_ENTRIES)) begin
            run_entries <= run_job.count[4:0];
          end else begin
            run_entries <= 5'(REPORT_ENTRIES);
          end
          run_end <= 14'(run_job.region) + 14'(run_job.count);
          save_end <= 14'(save_job.region) + 14'(save_job.count);
        end

        // compare with the saved job
        // The array starts a batch once captured is above its first sample + LANES / G + 2 L + 2.
        ENG_COMPARE: begin
          run_span_sum <= 14'(run_job.positions) + 14'(run_lanes) + run_tail;
          overlap <= save_valid
                     && ((run_ssc && save_job.kind == TYPE_SSC)
                         || (14'(run_job.region) < save_end && 14'(save_job.region) < run_end));
        end

        ENG_CHECK: begin
          run_span <= run_span_sum > 14'(GATE_LIMIT) ? GATE_LIMIT : run_span_sum[12:0];
        end

        // take the anchor
        ENG_ANCHOR: begin
          if (!run_job.gap) begin
            engine_anchor <= run_wcdma ? slot_anchor : sf_anchor;
            engine_slot <= slot_number;
            run_slot0 <= slot_number;
          end else begin
            engine_anchor <= run_anchor;
            engine_slot <= run_anchor_slot;
            run_slot0 <= run_anchor_slot;
          end
        end

        ENG_TICK: begin
          engine_anchor <= tick_anchor;
          engine_slot <= tick_slot;
        end

        // compute base and phase
        ENG_BASE: begin
          engine_low <= 13'(engine_anchor[11:0]) + 13'(run_job.offset[11:0]);
          engine_slot_difference <= signed'({1'b0, engine_slot}) - signed'({1'b0, run_slot0});
        end

        ENG_BASE_HIGH: begin
          engine_sum <= {13'(engine_anchor[23:12]) + 13'(run_job.offset[12]) + 13'(engine_low[12]), engine_low[11:0]};
        end

        ENG_BASE_WRAP: begin
          engine_base <= sample_wrap(engine_sum);
          engine_distance <= engine_slot_difference < 0 ? 4'(engine_slot_difference + 5'sd15) : 4'(engine_slot_difference);
        end

        ENG_PHASE: begin
          engine_phase_sum <= 17'(run_job.phase) + 17'(engine_distance) * 17'(SLOT_CHIPS);
        end

        ENG_PHASE_WRAP: begin
          engine_phase <= engine_phase_sum >= 17'(FRAME_CHIPS) ? 16'(engine_phase_sum - 17'(FRAME_CHIPS))
                                                                : engine_phase_sum[15:0];
        end

        default: ;
      endcase
    end
  end

  // point the readout
  always_ff @(posedge readout_clk) begin
    if (readout_load) begin
      ro_base <= run_job.region;
      if (engine_state == ENG_LOAD) begin
        ro_count <= 13'(SSC_CODES);
      end else begin
        ro_count <= run_job.count;
      end
    end
  end

  // save the preempted job
  always_ff @(posedge save_clk) begin
    if (save_load) begin
      save_job <= run_job;
      save_phase <= save_phase_next;
      save_slot0 <= run_slot0;
      save_base <= issue_base;
      save_slot <= issue_slot;
      save_period <= done_period;
      save_pos <= done_pos;
      save_eaddr <= done_eaddr;
      save_remaining <= done_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENG_IDLE;
      run_valid <= 1'b0;
      run_anchor_valid <= 1'b0;
      tick_seen <= 1'b0;
      save_valid <= 1'b0;
      preempt_cycles <= '0;
      abort <= 1'b0;
      ro_start <= 1'b0;
      ro_abort <= 1'b0;
      hro_start <= 1'b0;
      hro_abort <= 1'b0;
      upd_start <= 1'b0;
      upd_pause <= 1'b0;
      peak_clear <= 1'b0;
      streaming <= 1'b0;
      stream_hypotheses <= 1'b0;
      loading <= 1'b0;
    end else begin
      abort <= 1'b0;
      ro_start <= 1'b0;
      ro_abort <= 1'b0;
      hro_start <= 1'b0;
      hro_abort <= 1'b0;
      upd_start <= 1'b0;
      peak_clear <= 1'b0;

      // catch the first tick
      if (engine_state == ENG_IDLE) begin
        tick_seen <= 1'b0;
      end else if (tick_catch) begin
        tick_seen <= 1'b1;
      end

      // latch the gap anchor
      if (run_anchor_catch) begin
        run_anchor_valid <= 1'b1;
      end

      case (engine_state)
        ENG_IDLE: begin
          if (take_any) begin
            run_valid <= 1'b1;
            run_rebase <= take_saved && (save_phase == PHASE_LOAD || save_phase == PHASE_UPDATE);
            engine_state <= ENG_SETUP;
          end
          if (take_gap) begin
            run_anchor_valid <= gap_anchor_valid[gap_take_index]
                                || (gap_hit[gap_take_index] && gap_settle[gap_take_index] != 2'd0);
            preempt_cycles <= gap_wait[gap_take_index];
          end
          if (take_saved) begin
            save_valid <= 1'b0;
          end
        end

        ENG_SETUP: begin
          engine_state <= ENG_COMPARE;
        end

        ENG_COMPARE: begin
          engine_state <= ENG_CHECK;
        end

        ENG_CHECK: begin
          if (overlap) begin
            engine_state <= ENG_FAIL;
          end else if (run_resumed) begin
            case (run_resume_phase)
              PHASE_BATCHES: engine_state <= ENG_TICK;
              PHASE_LOAD: engine_state <= ENG_LOAD;
              PHASE_UPDATE: begin
                upd_pause <= 1'b0;
                engine_state <= ENG_UPDATE;
              end
              default: engine_state <= ENG_READY;
            endcase
          end else begin
            engine_state <= ENG_ANCHOR;
          end
        end

        // take the anchor
        ENG_ANCHOR: begin
          if (anchor_take) begin
            engine_state <= ENG_BASE;
          end
        end

        // wait for a new anchor
        ENG_TICK: begin
          if (preempt) begin
            save_phase_next <= PHASE_BATCHES;
            engine_state <= ENG_SAVE;
          end else if (tick_seen) begin
            run_rebase <= 1'b0;
            engine_state <= ENG_BASE;
          end
        end

        // compute base and phase
        ENG_BASE: begin
          engine_state <= ENG_BASE_HIGH;
        end

        ENG_BASE_HIGH: begin
          engine_state <= ENG_BASE_WRAP;
        end

        ENG_BASE_WRAP: begin
          engine_state <= ENG_PHASE;
        end

        ENG_PHASE: begin
          engine_state <= ENG_PHASE_WRAP;
        end

        ENG_PHASE_WRAP: begin
          engine_state <= ENG_GO;
        end

        ENG_GO: begin
          engine_state <= ENG_RUN;
        end

        // run the batches
        ENG_RUN: begin
          failing <= 1'b0;
          if (bat_overrun) begin
            failing <= 1'b1;
            engine_state <= ENG_HALT;
          end else if (preempt) begin
            engine_state <= ENG_HALT;
          end else if (stage_done) begin
            engine_state <= run_ssc ? ENG_LOAD : ENG_READY;
          end
        end

        ENG_HALT: begin
          abort <= 1'b1;
          wait_count <= '0;
          if (bat_overrun) begin
            failing <= 1'b1;
          end
          engine_state <= ENG_ABORT_WAIT;
        end

        // Batches that ended before the abort still report bat_done, so the cursor is read only
        // once idle holds without one.
        ENG_ABORT_WAIT: begin
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end
          if (bat_overrun) begin
            failing <= 1'b1;
          end
          if (flush) begin
            if (failing) begin
              engine_state <= ENG_FAIL;
            end else begin
              if (!stage_done) begin
                save_phase_next <= PHASE_BATCHES;
              end else if (run_ssc) begin
                save_phase_next <= PHASE_LOAD;
              end else begin
                save_phase_next <= PHASE_READOUT;
              end
              engine_state <= ENG_SAVE;
            end
          end
        end

        // load the group decoder
        ENG_LOAD: begin
          ro_start <= 1'b1;
          loading <= 1'b1;
          engine_state <= ENG_LOAD_WAIT;
        end

        ENG_LOAD_WAIT: begin
          if (ro_valid && ro_last) begin
            loading <= 1'b0;
            engine_state <= ENG_UPDATE_START;
          end else if (preempt) begin
            ro_abort <= 1'b1;
            loading <= 1'b0;
            save_phase_next <= PHASE_LOAD;
            engine_state <= ENG_SAVE;
          end
        end

        ENG_UPDATE_START: begin
          upd_start <= 1'b1;
          upd_slot <= issue_slot;
          upd_first <= done_period == 8'd1;
          engine_state <= ENG_UPDATE;
        end

        // A job resumed in its update takes a new anchor for its next period, as one resumed in
        // its batches does.
        ENG_UPDATE: begin
          if (upd_done) begin
            if (done_period == run_job.periods) begin
              engine_state <= ENG_READY;
            end else if (run_rebase) begin
              engine_state <= ENG_TICK;
            end else begin
              engine_state <= ENG_RUN;
            end
          end else if (preempt) begin
            upd_pause <= 1'b1;
            engine_state <= ENG_PAUSE;
          end
        end

        // The decoder either stops at a group boundary or finishes the update.
        ENG_PAUSE: begin
          if (upd_done) begin
            upd_pause <= 1'b0;
            save_phase_next <= done_period == run_job.periods ? PHASE_READOUT : PHASE_BATCHES;
            engine_state <= ENG_SAVE;
          end else if (upd_paused) begin
            save_phase_next <= PHASE_UPDATE;
            engine_state <= ENG_SAVE;
          end
        end

        // read out
        ENG_READY: begin
          if (preempt) begin
            save_phase_next <= PHASE_READOUT;
            engine_state <= ENG_SAVE;
          end else if (run_job.gap ? !sorter_busy : engine_grant) begin
            engine_state <= ENG_CLEAR;
          end
        end

        ENG_CLEAR: begin
          peak_clear <= 1'b1;
          engine_state <= ENG_STREAM_START;
        end

        ENG_STREAM_START: begin
          if (run_ssc) begin
            hro_start <= 1'b1;
          end else begin
            ro_start <= 1'b1;
          end
          streaming <= 1'b1;
          stream_hypotheses <= run_ssc;
          engine_state <= ENG_STREAM;
        end

        ENG_STREAM: begin
          if (stream_last) begin
            streaming <= 1'b0;
            wait_count <= '0;
            engine_state <= ENG_SETTLE;
          end else if (preempt) begin
            ro_abort <= !stream_hypotheses;
            hro_abort <= stream_hypotheses;
            streaming <= 1'b0;
            engine_state <= ENG_RELEASE;
          end
        end

        ENG_RELEASE: begin
          if (engine_grant) begin
            save_phase_next <= PHASE_READOUT;
            engine_state <= ENG_SAVE;
          end
        end

        // The sorter inserts the last candidate a few cycles after the stream ends.
        ENG_SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            engine_state <= ENG_REPORT;
          end
        end

        ENG_REPORT: begin
          if (engine_grant) begin
            run_valid <= 1'b0;
            engine_state <= ENG_IDLE;
          end
        end

        ENG_FAIL: begin
          if (engine_grant || fail_hand) begin
            run_valid <= 1'b0;
            engine_state <= ENG_IDLE;
          end
        end

        ENG_SAVE: begin
          save_valid <= 1'b1;
          run_valid <= 1'b0;
          engine_state <= ENG_IDLE;
        end

        default: begin
          engine_state <= ENG_IDLE;
        end
      endcase
    end
  end

  // route the streams
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      ld_valid <= 1'b0;
    end else begin
      cand_valid <= streaming && (stream_hypotheses ? hro_valid : ro_valid);
      ld_valid <= loading && ro_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_value <= stream_hypotheses ? hro_value : 24'(ro_value);
    cand_index <= stream_hypotheses ? hro_index : ro_index;
    ld_index <= ro_index[3:0];
    ld_value <= ro_value;
  end

  // issue batches
  typedef enum logic [2:0] {
    ISS_OFF,
    ISS_LOW,
    ISS_HIGH,
    ISS_WRAP,
    ISS_OFFER,
    ISS_PERIOD_LOW,
    ISS_PERIOD_HIGH,
    ISS_PERIOD_WRAP
  } issue_state_t;

  issue_state_t issue_state;
  logic [7:0] issue_period;
  logic [12:0] issue_pos;
  logic [12:0] issue_eaddr;
  logic [12:0] issue_remaining;
  logic [15:0] issue_phase;
  logic issue_first;
  logic issue_last;
  logic issue_gate;
  logic [12:0] gate_low;
  logic [11:0] gate_captured_high;
  logic [11:0] gate_base_high;
  logic [24:0] gate_behind;
  logic gate_open;
  logic [1:0] gate_settle;
  logic [12:0] issue_low;
  logic [1:0] issue_addend_high;
  logic [24:0] issue_sum;
  logic [16:0] issue_phase_sum;
  logic [5:0] issue_npos;
  logic flags_full;
  logic [13:0] period_samples;
  logic [13:0] issue_addend;

  assign period_samples = run_wcdma ? 14'(PERIOD_WCDMA) : 14'(PERIOD_TDSCDMA);
  assign issue_addend = issue_state == ISS_PERIOD_LOW ? period_samples : 14'(issue_pos);

  // gate each period
  always_ff @(posedge clk) begin
    gate_low <= 13'(captured[11:0]) - 13'(issue_base[11:0]);
    gate_captured_high <= captured[23:12];
    gate_base_high <= issue_base[23:12];
    gate_behind <= {13'(gate_captured_high) - 13'(gate_base_high) - 13'(gate_low[12]), gate_low[11:0]};
    if (gate_behind[24]) begin
      gate_open <= 24'(gate_behind + 25'(SMP_MOD)) < SMP_HALF && 24'(gate_behind + 25'(SMP_MOD)) >= 24'(run_span);
    end else begin
      gate_open <= gate_behind[23:0] < SMP_HALF && gate_behind[23:0] >= 24'(run_span);
    end
  end

  // gate the issue registers
  // A batch takes a few cycles to issue and then waits for the array, so the registers below
  // load only in those cycles.
  logic issue_go;
  logic issue_write;
  logic issue_clk;

  assign issue_go = issue_state == ISS_LOW && !flags_full && (!issue_gate || (gate_settle == 2'd3 && gate_open));
  assign issue_write = rst_n && !issue_halt
                       && (issue_load
                           || (!issue_advance
                               && (issue_go || (issue_state == ISS_OFFER && bat_ready)
                                   || issue_state inside {ISS_HIGH, ISS_WRAP, ISS_PERIOD_LOW, ISS_PERIOD_HIGH,
                                                          ISS_PERIOD_WRAP})));

  srch_icg u_issue_icg (
    .clk(clk),
    .en(issue_write),
    .test_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISS_OFF;
      issue_gate <= 1'b0;
      gate_settle <= '0;
      bat_valid <= 1'b0;
    end else if (issue_halt) begin
      issue_state <= ISS_OFF;
      bat_valid <= 1'b0;
    end else if (issue_load) begin
      issue_gate <= 1'b1;
      gate_settle <= '0;
      issue_state <= issue_start ? ISS_LOW : ISS_OFF;
    end else if (issue_advance) begin
      issue_state <= ISS_PERIOD_LOW;
    end else begin
      if (gate_settle != 2'd3) begin
        gate_settle <= gate_settle + 2'd1;
      end
      case (issue_state)
        ISS_LOW: begin
          if (issue_go) begin
            issue_gate <= 1'b0;
            issue_state <= ISS_HIGH;
          end
        end

        ISS_HIGH: begin
          issue_state <= ISS_WRAP;
        end

        ISS_WRAP: begin
          bat_valid <= 1'b1;
          issue_state <= ISS_OFFER;
        end

        ISS_OFFER: begin
          if (bat_ready) begin
            bat_valid <= 1'b0;
            if (issue_last) begin
              issue_state <= (run_ssc || issue_period + 8'd1 == run_job.periods) ? ISS_OFF : ISS_PERIOD_LOW;
            end else begin
              issue_state <= ISS_LOW;
            end
          end
        end

        ISS_PERIOD_LOW: begin
          issue_state <= ISS_PERIOD_HIGH;
        end

        ISS_PERIOD_HIGH: begin
          issue_state <= ISS_PERIOD_WRAP;
        end

        ISS_PERIOD_WRAP: begin
          issue_gate <= 1'b1;
          gate_settle <= '0;
          issue_state <= ISS_LOW;
        end

        default: begin
          issue_state <= ISS_OFF;
        end
      endcase
    end
  end

  always_ff @(posedge issue_clk) begin
    if (issue_write) begin
      if (issue_load) begin
        issue_period <= done_period;
        issue_pos <= done_pos;
        issue_eaddr <= done_eaddr;
        issue_remaining <= done_remaining;
        issue_first <= done_pos == '0;
        issue_base <= engine_base;
        issue_slot <= engine_slot;
        issue_phase <= engine_phase;
      end else begin
        case (issue_state)
          // add the first sample in halves
          ISS_LOW: begin
            issue_low <= 13'(issue_base[11:0]) + 13'(issue_addend[11:0]);
            issue_addend_high <= issue_addend[13:12];
            issue_npos <= issue_remaining < 13'(run_lanes) ? issue_remaining[5:0] : run_lanes;
            issue_last <= issue_remaining <= 13'(run_lanes);
          end

          ISS_HIGH: begin
            issue_sum <= {13'(issue_base[23:12]) + 13'(issue_addend_high) + 13'(issue_low[12]), issue_low[11:0]};
          end

          ISS_WRAP: begin
            bat_first <= sample_wrap(issue_sum);
            bat_type <= run_job.kind;
            bat_codes <= run_job.codes;
            bat_code_first <= run_job.code_first;
            bat_group <= run_job.group;
            bat_phase <= issue_phase;
            bat_shift <= run_job.shift;
            bat_npos <= issue_npos;
            bat_eaddr <= issue_eaddr;
            bat_add <= issue_period != '0 && !run_ssc;
          end

          ISS_OFFER: begin
            if (issue_last) begin
              issue_period <= issue_period + 8'd1;
              issue_pos <= '0;
              issue_eaddr <= run_job.region;
              issue_remaining <= run_job.positions;
              issue_first <= 1'b1;
            end else begin
              issue_pos <= issue_pos + 13'(run_lanes);
              issue_eaddr <= issue_eaddr + 13'(run_step);
              issue_remaining <= issue_remaining - 13'(run_lanes);
              issue_first <= 1'b0;
            end
          end

          // advance to the next period
          ISS_PERIOD_LOW: begin
            issue_low <= 13'(issue_base[11:0]) + 13'(issue_addend[11:0]);
            issue_addend_high <= issue_addend[13:12];
            issue_phase_sum <= 17'(issue_phase) + 17'(SLOT_CHIPS);
          end

          ISS_PERIOD_HIGH: begin
            issue_sum <= {13'(issue_base[23:12]) + 13'(issue_addend_high) + 13'(issue_low[12]), issue_low[11:0]};
          end

          ISS_PERIOD_WRAP: begin
            issue_base <= sample_wrap(issue_sum);
            issue_phase <= issue_phase_sum >= 17'(FRAME_CHIPS) ? 16'(issue_phase_sum - 17'(FRAME_CHIPS)) : issue_phase_sum[15:0];
            issue_slot <= issue_slot == 4'(SLOTS_PER_FRAME - 1) ? 4'd0 : issue_slot + 4'd1;
          end

          default: ;
        endcase
      end
    end
  end

  // track batch completion
  // Each accepted batch leaves its first and last flags here, which bat_start, bat_end and
  // bat_done read in acceptance order.
  logic flag_first [4];
  logic flag_last [4];
  logic [2:0] flag_write;
  logic [2:0] flag_start;
  logic [2:0] flag_end;
  logic [2:0] flag_done;
  logic [23:0] pass_count;
  logic pass_running;
  logic done_last;

  assign flags_full = (flag_write - flag_done) == 3'd4;
  assign done_last = flag_last[flag_done[1:0]];

  always_ff @(posedge clk) begin
    if (bat_valid && bat_ready) begin
      flag_first[flag_write[1:0]] <= issue_first;
      flag_last[flag_write[1:0]] <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_write <= '0;
      flag_start <= '0;
      flag_end <= '0;
      flag_done <= '0;
      pass_running <= 1'b0;
      pass_cycles <= '0;
      stage_done <= 1'b0;
    end else begin
      if (bat_valid && bat_ready) begin
        flag_write <= flag_write + 3'd1;
      end

      // time the period
      // Count both the first and the last chip's cycle.
      if (bat_start && flag_first[flag_start[1:0]]) begin
        pass_count <= 24'd2;
        pass_running <= 1'b1;
      end else if (pass_running && pass_count != '1) begin
        pass_count <= pass_count + 24'd1;
      end
      if (bat_start) begin
        flag_start <= flag_start + 3'd1;
      end
      if (bat_end) begin
        if (flag_last[flag_end[1:0]] && pass_running) begin
          pass_cycles <= pass_count;
        end
        flag_end <= flag_end + 3'd1;
      end

      // advance the done cursor
      if (bat_done) begin
        flag_done <= flag_done + 3'd1;
        if (done_last) begin
          if (run_ssc || done_period + 8'd1 == run_job.periods) begin
            stage_done <= 1'b1;
          end
        end
      end

      if (stage_clear) begin
        stage_done <= 1'b0;
      end
      if (flush) begin
        flag_write <= '0;
        flag_start <= '0;
        flag_end <= '0;
        flag_done <= '0;
      end
      if (take_any) begin
        stage_done <= 1'b0;
      end
    end
  end

  // gate the done cursor
  logic done_load;
  logic done_clk;

  assign done_load = rst_n && (bat_done || take_any);

  srch_icg u_done_icg (
    .clk(clk),
    .en(done_load),
    .test_en(scan_en),
    .gclk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (done_load) begin
      if (bat_done) begin
        if (done_last) begin
          done_period <= done_period + 8'd1;
          done_pos <= '0;
          done_eaddr <= run_job.region;
          done_remaining <= run_job.positions;
        end else begin
          done_pos <= done_pos + 13'(run_lanes);
          done_eaddr <= done_eaddr + 13'(run_step);
          done_remaining <= done_remaining - 13'(run_lanes);
        end
      end
      if (take_any) begin
        done_period <= take_saved ? save_period : '0;
        done_pos <= take_saved ? save_pos : '0;
        done_eaddr <= take_saved ? save_eaddr : take_job.region;
        done_remaining <= take_saved ? save_remaining : take_job.positions;
      end
    end
  end

  // report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_free <= 3'(NORMAL_DEPTH);
      gap_free <= 2'(GAP_DEPTH);
      job_running <= 1'b0;
      job_saved <= 1'b0;
    end else begin
      normal_free <= 3'(NORMAL_DEPTH) - normal_count;
      gap_free <= 2'(GAP_DEPTH) - 2'(gap_valid[0]) - 2'(gap_valid[1]);
      job_running <= run_valid;
      job_saved <= save_valid;
    end
  end

endmodule
