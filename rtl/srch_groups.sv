// SSC group decoder

module srch_groups
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ld_valid,
  input  logic [3:0]  ld_index,
  input  logic [15:0] ld_value,
  input  logic        upd_start,
  input  logic [3:0]  upd_slot,
  input  logic        upd_first,
  input  logic        upd_pause,
  output logic        upd_done,
  output logic        upd_paused,
  output logic        tbl_req,
  output logic [7:0]  tbl_addr,
  input  logic        tbl_gnt,
  input  logic        tbl_rvalid,
  input  logic [31:0] tbl_rdata,
  input  logic        hro_start,
  input  logic        hro_abort,
  output logic        hro_valid,
  output logic [23:0] hro_value,
  output logic [12:0] hro_index,
  output logic        hro_last
);

  localparam int GROUPS = HYPOTHESES / SLOTS_PER_FRAME;
  localparam int WORDS = HYPOTHESES / 2;
  localparam logic [23:0] HYPOTHESIS_MAX = 24'hFF_FFFF;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    FETCH,
    ALIGN,
    RUN,
    DRAIN,
    PAUSED
  } state_t;

  state_t      state;
  logic        gated_clock;
  logic        gate_enable;

  logic [3:0]  slot;
  logic        first;
  logic [5:0]  group;
  logic [9:0]  entry_base;
  logic [8:0]  word;
  logic [3:0]  words_left;
  logic [3:0]  step;
  logic [3:0]  step_plus_one;
  logic [3:0]  step_plus_two;
  logic        straddle;
  logic        issue;
  logic        read_issue;

  logic [6:0]  table_last;
  logic [1:0]  table_span;
  logic [1:0]  answer_slot;
  logic [31:0] answer [3];
  logic [95:0] answer_flat;
  logic [59:0] allocation;
  logic [3:0]  carry_code;

  logic [15:0] energy [SSC_CODES];
  logic [3:0]  code_low;
  logic [3:0]  code_high;
  logic [15:0] energy_low;
  logic [15:0] energy_high;

  logic        hro_active;
  logic        hro_reading;
  logic [9:0]  hro_count;
  logic        stage_a;
  logic        stage_b;
  logic        stage_c;
  logic        stage_d;
  logic [8:0]  stage_word [3];

  logic        memory_enable_0;
  logic        memory_enable_1;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [47:0] memory_data_in;
  logic [47:0] memory_data_out_0;
  logic [47:0] memory_data_out_1;
  logic [47:0] read_data_0;
  logic [47:0] read_data_1;
  logic [47:0] stored;
  logic [24:0] sum_low;
  logic [24:0] sum_high;
  logic [23:0] updated_low;
  logic [23:0] updated_high;

  // gate the datapath while idle or paused
  assign gate_enable = ld_valid || hro_active || (state != IDLE && state != PAUSED);

  srch_icg u_icg (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clock)
  );

  // load the period's SSC energies
  always_ff @(posedge gated_clock) begin
    if (ld_valid) begin
      energy[ld_index] <= ld_value;
    end
  end

  // step through the groups
  // Group g covers table entries 15g to 15g + 14, which lie in two or three table words.
  assign table_last = 7'((entry_base + 10'd14) >> 3);
  assign table_span = table_last[1:0] - entry_base[4:3];
  assign issue = (state == RUN) && !stage_a;
  assign read_issue = issue || (hro_reading && !stage_a);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      upd_done <= 1'b0;
      upd_paused <= 1'b0;
      tbl_req <= 1'b0;
      tbl_addr <= '0;
      slot <= '0;
      first <= 1'b0;
      group <= '0;
      entry_base <= '0;
      words_left <= '0;
      step <= '0;
      straddle <= 1'b0;
      answer_slot <= '0;
    end else begin
      upd_done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (upd_start) begin
            state <= SETUP;
            slot <= upd_slot;
            first <= upd_first;
            group <= '0;
            entry_base <= '0;
          end
        end
        SETUP: begin
          if (upd_pause) begin
            state <= PAUSED;
            upd_paused <= 1'b1;
          end else begin
            state <= FETCH;
            tbl_req <= 1'b1;
            tbl_addr <= {1'b0, entry_base[9:3]};
            answer_slot <= '0;
          end
        end
        FETCH: begin
          if (tbl_req && tbl_gnt) begin
            if (tbl_addr[6:0] == table_last) begin
              tbl_req <= 1'b0;
            end else begin
              tbl_addr <= tbl_addr + 8'd1;
            end
          end
          if (tbl_rvalid) begin
            answer_slot <= answer_slot + 2'd1;
            if (answer_slot == table_span) begin
              state <= ALIGN;
            end
          end
        end
        ALIGN: begin
          state <= RUN;
          step <= slot;
          straddle <= group[0];
          words_left <= group[0] ? 4'd8 : 4'd7;
        end
        RUN: begin
          if (issue) begin
            step <= straddle ? step_plus_one : step_plus_two;
            straddle <= 1'b0;
            words_left <= words_left - 4'd1;
            if (words_left == 4'd1) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!stage_a && !stage_b) begin
            if (group == 6'(GROUPS - 1)) begin
              state <= IDLE;
              upd_done <= 1'b1;
            end else begin
              state <= SETUP;
              group <= group + 6'd1;
              entry_base <= entry_base + 10'(SLOTS_PER_FRAME);
            end
          end
        end
        PAUSED: begin
          if (!upd_pause) begin
            state <= SETUP;
            upd_paused <= 1'b0;
          end
        end
      endcase
    end
  end

  // collect the group's table words
  always_ff @(posedge gated_clock) begin
    if (state == FETCH && tbl_rvalid) begin
      answer[answer_slot] <= tbl_rdata;
    end
  end

  assign answer_flat = {answer[2], answer[1], answer[0]};

  always_ff @(posedge gated_clock) begin
    if (state == ALIGN) begin
      allocation <= 60'(answer_flat >> {entry_base[2:0], 2'b00});
    end
  end

  // pick the codes of a word's two hypotheses
  // An odd group starts in the upper half of a word, so the even group before it carries its last
  // code into that word.
  assign step_plus_one = (step == 4'd14) ? 4'd0 : step + 4'd1;
  assign step_plus_two = (step_plus_one == 4'd14) ? 4'd0 : step_plus_one + 4'd1;

  always_ff @(posedge gated_clock) begin
    if (issue) begin
      code_low <= straddle ? carry_code : allocation[4*step +: 4];
      code_high <= straddle ? allocation[4*step +: 4] : allocation[4*step_plus_one +: 4];
    end
    if (state == DRAIN) begin
      carry_code <= allocation[4*step +: 4];
    end
    if (stage_a) begin
      energy_low <= energy[code_low];
      energy_high <= energy[code_high];
    end
  end

  // pipeline the word reads
  // A word is read every other cycle, so its write-back three cycles later falls in a free cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      hro_active <= 1'b0;
      hro_reading <= 1'b0;
      stage_a <= 1'b0;
      stage_b <= 1'b0;
      stage_c <= 1'b0;
      stage_d <= 1'b0;
    end else begin
      stage_b <= stage_a;
      stage_c <= stage_b;
      stage_d <= stage_c;
      stage_a <= read_issue;
      if (read_issue) begin
        word <= word + 9'd1;
        if (hro_reading && word == 9'(WORDS - 1)) begin
          hro_reading <= 1'b0;
        end
      end
      if (stage_d && hro_count == 10'(HYPOTHESES - 1)) begin
        hro_active <= 1'b0;
      end
      if (hro_abort) begin
        hro_active <= 1'b0;
        hro_reading <= 1'b0;
        stage_a <= 1'b0;
        stage_b <= 1'b0;
        stage_c <= 1'b0;
        stage_d <= 1'b0;
      end
      if (upd_start) begin
        word <= '0;
      end
      if (hro_start) begin
        word <= '0;
        hro_active <= 1'b1;
        hro_reading <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (read_issue) begin
      stage_word[0] <= word;
    end
    stage_word[1] <= stage_word[0];
    stage_word[2] <= stage_word[1];
  end

  // drive the hypothesis macros
  // Words 0 to 255 are in H0 and words 256 to 479 in H1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable_0 <= 1'b0;
      memory_enable_1 <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else if (stage_c && !hro_active) begin
      memory_enable_0 <= !stage_word[2][8];
      memory_enable_1 <= stage_word[2][8];
      memory_write <= 1'b1;
      memory_read <= 1'b0;
    end else if (read_issue) begin
      memory_enable_0 <= !word[8];
      memory_enable_1 <= word[8];
      memory_write <= 1'b0;
      memory_read <= 1'b1;
    end else begin
      memory_enable_0 <= 1'b0;
      memory_enable_1 <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (stage_c && !hro_active) begin
      memory_address <= stage_word[2][7:0];
      memory_data_in <= {updated_high, updated_low};
    end else if (read_issue) begin
      memory_address <= word[7:0];
    end
  end

  srch_sram_256x48 u_hyp0 (
    .clk(clk),
    .men(memory_enable_0),
    .wen(memory_write),
    .ren(memory_read),
    .addr(memory_address),
    .din(memory_data_in),
    .dout(memory_data_out_0)
  );

  srch_sram_256x48 u_hyp1 (
    .clk(clk),
    .men(memory_enable_1),
    .wen(memory_write),
    .ren(memory_read),
    .addr(memory_address),
    .din(memory_data_in),
    .dout(memory_data_out_1)
  );

  // capture read data
  always_ff @(posedge clk) begin
    read_data_0 <= memory_data_out_0;
    read_data_1 <= memory_data_out_1;
  end

  // add and saturate
  assign stored = stage_word[2][8] ? read_data_1 : read_data_0;
  assign sum_low = {1'b0, stored[23:0]} + {9'b0, energy_low};
  assign sum_high = {1'b0, stored[47:24]} + {9'b0, energy_high};

  always_comb begin
    if (first) begin
      updated_low = {8'b0, energy_low};
      updated_high = {8'b0, energy_high};
    end else begin
      updated_low = sum_low[24] ? HYPOTHESIS_MAX : sum_low[23:0];
      updated_high = sum_high[24] ? HYPOTHESIS_MAX : sum_high[23:0];
    end
  end

  // stream the hypotheses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hro_valid <= 1'b0;
      hro_last <= 1'b0;
      hro_count <= '0;
    end else begin
      hro_valid <= 1'b0;
      hro_last <= 1'b0;
      if (hro_start) begin
        hro_count <= '0;
      end else if (hro_active && !hro_abort && (stage_c || stage_d)) begin
        hro_valid <= 1'b1;
        hro_last <= (hro_count == 10'(HYPOTHESES - 1));
        hro_count <= hro_count + 10'd1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (hro_active && stage_c) begin
      hro_value <= stored[23:0];
      hro_index <= {3'b0, hro_count};
    end else if (hro_active && stage_d) begin
      hro_value <= stored[47:24];
      hro_index <= {3'b0, hro_count};
    end
  end

endmodule
