// Code unit

module srch_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cg_load,
  input  logic [2:0]  cg_type,
  input  logic [5:0]  cg_codes,
  input  logic [4:0]  cg_code_first,
  input  logic [5:0]  cg_group,
  input  logic [15:0] cg_phase,
  output logic        cg_ready,
  input  logic        cg_step,
  input  logic        cg_abort,
  output logic [63:0] cg_chips,
  input  logic        tbl_req,
  input  logic [7:0]  tbl_addr,
  output logic        tbl_gnt,
  output logic        tbl_rvalid,
  output logic [31:0] tbl_rdata,
  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic [3:0]  acc_wstrb,
  output logic        acc_ack,
  output logic [31:0] acc_rdata
);

  import srch_pkg::*;

  localparam logic [15:0] FRAME_LAST = 16'(FRAME_CHIPS - 1);
  localparam logic [7:0] SYNCDL_WORDS = 8'd120;
  localparam logic [7:0] MIDAMBLE_WORDS = 8'd184;

  // Three words in flight cover the read latency when cg_step is high in
  // every cycle.
  localparam logic [1:0] PREFETCH = 2'd3;

  // PSC and SSC sequences, bit v is element v, 1 for -1
  localparam logic [15:0] SEQ_A = 16'b0110_1010_1100_0000;
  localparam logic [15:0] SEQ_W = 16'b0010_1000_1101_1000;
  localparam logic [15:0] SEQ_B = 16'b1001_0101_1100_0000;
  localparam logic [15:0] SEQ_Y = 16'b1111_1010_1100_1000;

  logic [2:0]  batch_type;
  logic        batch_clk;
  logic [4:0]  code_first;
  logic [5:0]  code_count;
  logic        is_scr;
  logic        is_syncdl;
  logic        is_midamble;
  logic        is_table;
  logic        loading;
  logic        load_direct;
  logic        started;
  logic        chips_valid;
  logic        advance;
  logic [63:0] next_chips;
  logic        chips_clk;
  logic [7:0]  chip_index;
  logic        psc_chip;
  logic [15:0] ssc_chips;

  logic        scr_load;
  logic        scr_hit;
  logic        scr_start;
  logic        scr_recall;
  logic        scr_finish;
  logic        scr_advance;
  logic        scr_keep;
  logic        scr_loaded;
  logic        jumping;
  logic        key_valid;
  logic [5:0]  key_group;
  logic [15:0] key_phase;
  logic        key_clk;
  logic [15:0] frame_index;
  logic        frame_load;
  logic        frame_clk;
  logic        frame_end;
  logic [15:0] frame_next;
  logic [15:0] kept_index;
  logic [15:0] kept_chips;
  logic        kept_clk;
  logic        x_settled;
  logic        y_settled;
  logic [7:0]  x_real;
  logic [7:0]  x_imag;
  logic        y_real;
  logic        y_imag;

  logic        refetch;
  logic        restart;
  logic        restart_midamble;
  logic        reading;
  logic [6:0]  read_chip;
  logic [7:0]  read_address;
  logic        last_read;
  logic [1:0]  outstanding;
  logic        array_read;
  logic        fetch_issued;
  logic        fetch_half;
  logic        word_valid;
  logic        word_half;
  logic [31:0] table_word;
  logic [4:0]  word_shift;
  logic [31:0] stream_mask;
  logic [31:0] word_chips;
  logic [2:0][31:0] queue;
  logic [2:0]  queue_load;
  logic [1:0]  queue_count;
  logic [31:0] table_chips;
  logic        take;
  logic        pop;
  logic        push;
  logic [1:0]  push_slot;

  logic        write_locked;
  logic        acc_start;
  logic        acc_issued;
  logic        tbl_issued;
  logic        sram_men;
  logic        sram_wen;
  logic [7:0]  sram_addr;
  logic [31:0] sram_bm;
  logic [31:0] sram_dout;

  // batch fields
  always_ff @(posedge clk)
    if (!rst_n)
      batch_type <= TYPE_PSC;
    else if (cg_load)
      batch_type <= cg_type;

  srch_icg u_batch_icg (
    .clk(clk),
    .en(cg_load),
    .test_en(scan_en),
    .gclk(batch_clk)
  );

  always_ff @(posedge batch_clk)
    if (cg_load) begin
      code_first <= cg_code_first;
      code_count <= cg_codes;
    end

  assign is_scr = batch_type == TYPE_SCR;
  assign is_syncdl = batch_type == TYPE_SYNCDL;
  assign is_midamble = batch_type == TYPE_MIDAMBLE;
  assign is_table = is_syncdl || is_midamble;

  // stream control
  assign started = !loading && !cg_ready;
  assign load_direct = cg_load && (cg_type == TYPE_PSC || cg_type == TYPE_SSC || scr_recall);

  always_comb
    if (is_scr)
      chips_valid = scr_loaded;
    else if (is_table)
      chips_valid = queue_count != 2'd0 || word_valid;
    else
      chips_valid = 1'b1;

  assign advance = !cg_load && chips_valid && (loading || cg_step);

  always_ff @(posedge clk)
    if (!rst_n) begin
      loading <= 1'b0;
      cg_ready <= 1'b0;
    end
    else if (cg_load) begin
      loading <= !load_direct;
      cg_ready <= load_direct;
    end
    else if (refetch) begin
      loading <= 1'b1;
      cg_ready <= 1'b0;
    end
    else if (advance) begin
      loading <= 1'b0;
      cg_ready <= loading;
    end

  always_comb begin
    next_chips = '0;
    case (batch_type)
      TYPE_PSC:
        next_chips[1:0] = {2{psc_chip}};
      TYPE_SSC:
        for (int m = 0; m < 16; m++)
          next_chips[2*m +: 2] = {2{ssc_chips[m]}};
      TYPE_SCR:
        for (int m = 0; m < 8; m++)
          next_chips[2*m +: 2] = {x_imag[m] ^ y_imag, x_real[m] ^ y_real};
      TYPE_SYNCDL, TYPE_MIDAMBLE:
        for (int m = 0; m < 32; m++)
          next_chips[2*m +: 2] = {2{table_chips[m]}};
      default:
        ;
    endcase
  end

  // Chip 0 of the PSC and of every SSC is +1 on all streams. With these and a
  // recalled SCR start, chip 0 is shown in the cycle after cg_load.
  srch_icg u_chips_icg (
    .clk(clk),
    .en(!rst_n || load_direct || advance),
    .test_en(scan_en),
    .gclk(chips_clk)
  );

  always_ff @(posedge chips_clk)
    if (!rst_n)
      cg_chips <= '0;
    else if (load_direct)
      cg_chips <= {48'd0, scr_recall ? kept_chips : 16'd0};
    else if (advance)
      cg_chips <= next_chips;

  // PSC and SSC chips
  always_ff @(posedge clk)
    if (!rst_n)
      chip_index <= '0;
    else if (cg_load)
      chip_index <= 8'd1;
    else if (advance)
      chip_index <= chip_index + 8'd1;

  assign psc_chip = SEQ_W[chip_index[7:4]] ^ SEQ_A[chip_index[3:0]];

  for (genvar m = 0; m < 16; m++) begin : g_ssc
    assign ssc_chips[m] = ^(4'(m) & chip_index[7:4]) ^ SEQ_Y[chip_index[7:4]] ^ SEQ_B[chip_index[3:0]];
  end

  // scrambling code start
  assign scr_load = cg_load && cg_type == TYPE_SCR;
  assign scr_hit = key_valid && cg_group == key_group && cg_phase == key_phase;
  assign scr_start = scr_load && !scr_hit;
  assign scr_recall = scr_load && scr_hit;
  assign scr_finish = jumping && x_settled && y_settled;
  assign scr_advance = advance && is_scr;
  assign scr_keep = is_scr && loading && scr_loaded;

  always_ff @(posedge clk)
    if (!rst_n)
      jumping <= 1'b0;
    else if (scr_start)
      jumping <= 1'b1;
    else if (scr_finish)
      jumping <= 1'b0;

  // The start is saved in the cycle after its jump ends, in which the
  // generators hold chip 0. A load at the end of the jump drops it, and the
  // next load of that start jumps again.
  always_ff @(posedge clk)
    if (!rst_n)
      key_valid <= 1'b0;
    else if (scr_start)
      key_valid <= 1'b0;
    else if (scr_keep)
      key_valid <= 1'b1;

  srch_icg u_key_icg (
    .clk(clk),
    .en(scr_start),
    .test_en(scan_en),
    .gclk(key_clk)
  );

  always_ff @(posedge key_clk)
    if (scr_start) begin
      key_group <= cg_group;
      key_phase <= cg_phase;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      scr_loaded <= 1'b0;
    else if (cg_load)
      scr_loaded <= scr_load && scr_hit;
    else if (scr_finish)
      scr_loaded <= 1'b1;

  // keep chip 0 and the frame position of chip 1
  srch_icg u_kept_icg (
    .clk(clk),
    .en(scr_keep),
    .test_en(scan_en),
    .gclk(kept_clk)
  );

  always_ff @(posedge kept_clk)
    if (scr_keep) begin
      kept_chips <= next_chips[15:0];
      kept_index <= frame_next;
    end

  // frame position of the running state
  assign frame_end = frame_index == FRAME_LAST;
  assign frame_next = frame_end ? 16'd0 : frame_index + 16'd1;

  assign frame_load = scr_recall || scr_finish || scr_advance;

  srch_icg u_frame_icg (
    .clk(clk),
    .en(frame_load),
    .test_en(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk)
    if (scr_recall)
      frame_index <= kept_index;
    else if (scr_finish)
      frame_index <= key_phase;
    else if (scr_advance)
      frame_index <= frame_next;

  // x runs n = 128 x group chips ahead of y, and stream m adds 16 x m
  srch_code_lfsr #(
    .FEEDBACK(18'h00081),
    .FIRST(18'h00001),
    .STREAMS(8),
    .SPACING(16)
  ) u_x (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(scr_start),
    .distance(cg_phase + {3'd0, cg_group, 7'd0}),
    .settled(x_settled),
    .restore(scr_finish),
    .keep(scr_keep),
    .recall(scr_recall),
    .advance(scr_advance),
    .wrap(frame_end),
    .real_part(x_real),
    .imag_part(x_imag)
  );

  srch_code_lfsr #(
    .FEEDBACK(18'h004A1),
    .FIRST(18'h3FFFF),
    .STREAMS(1),
    .SPACING(0)
  ) u_y (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(scr_start),
    .distance(cg_phase),
    .settled(y_settled),
    .restore(scr_finish),
    .keep(scr_keep),
    .recall(scr_recall),
    .advance(scr_advance),
    .wrap(frame_end),
    .real_part(y_real),
    .imag_part(y_imag)
  );

  // table reads ahead of the array
  assign restart = cg_load || refetch;
  assign restart_midamble = cg_load ? cg_type == TYPE_MIDAMBLE : is_midamble;
  assign last_read = &read_chip[5:0] && (is_syncdl || read_chip[6]);
  assign array_read = reading && outstanding != PREFETCH;

  // stop reading when the array aborts the batch
  // An aborted batch takes no more steps, and its reads would hold off table writes until the next load.
  always_ff @(posedge clk)
    if (!rst_n)
      reading <= 1'b0;
    else if (cg_load)
      reading <= cg_type == TYPE_SYNCDL || cg_type == TYPE_MIDAMBLE;
    else if (cg_abort || (array_read && last_read))
      reading <= 1'b0;

  always_ff @(posedge clk)
    if (restart) begin
      read_chip <= '0;
      read_address <= restart_midamble ? MIDAMBLE_WORDS : SYNCDL_WORDS;
    end
    else if (array_read) begin
      read_chip <= read_chip + 7'd1;
      read_address <= read_address + {7'd0, is_syncdl || read_chip[0]};
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      word_valid <= 1'b0;
    end
    else begin
      fetch_issued <= array_read && !restart;
      word_valid <= fetch_issued && !restart;
    end

  always_ff @(posedge clk) begin
    fetch_half <= read_chip[0];
    word_half <= fetch_half;
  end

  // capture read data at the macro
  always_ff @(posedge clk)
    table_word <= sram_dout;

  // select the batch's codes
  assign word_shift = is_midamble ? {word_half, code_first[3:0]} : code_first;

  for (genvar m = 0; m < 32; m++) begin : g_mask
    assign stream_mask[m] = code_count > 6'(m);
  end

  assign word_chips = (table_word >> word_shift) & stream_mask;

  // chips waiting for cg_step
  assign take = advance && is_table;
  assign pop = take && queue_count != 2'd0;
  assign push = word_valid && !(take && queue_count == 2'd0);
  assign push_slot = queue_count - {1'b0, pop};
  assign table_chips = queue_count != 2'd0 ? queue[0] : word_chips;

  for (genvar k = 0; k < 3; k++) begin : g_queue
    logic queue_clk;

    assign queue_load[k] = (push && push_slot == 2'(k)) || (pop && k < 2);

    srch_icg u_queue_icg (
      .clk(clk),
      .en(queue_load[k]),
      .test_en(scan_en),
      .gclk(queue_clk)
    );

    always_ff @(posedge queue_clk)
      if (push && push_slot == 2'(k))
        queue[k] <= word_chips;
      else if (pop && k < 2)
        queue[k] <= queue[k+1];
  end

  always_ff @(posedge clk)
    if (!rst_n)
      queue_count <= '0;
    else if (restart)
      queue_count <= '0;
    else
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk)
    if (!rst_n)
      outstanding <= '0;
    else if (restart)
      outstanding <= '0;
    else
      outstanding <= outstanding + {1'b0, array_read} - {1'b0, take};

  // table port arbitration
  // A write into a table batch that has not taken its first step restarts
  // its reads, so that the batch sees the new word from chip 0 on.
  assign write_locked = reading && (started || cg_step);
  assign acc_start = acc_req && !acc_issued && !acc_ack && !array_read && !(acc_we && write_locked);
  assign refetch = acc_start && acc_we && reading;
  assign tbl_gnt = tbl_req && !array_read && !acc_start;

  always_ff @(posedge clk)
    if (!rst_n) begin
      acc_issued <= 1'b0;
      acc_ack <= 1'b0;
      tbl_issued <= 1'b0;
      tbl_rvalid <= 1'b0;
    end
    else begin
      acc_issued <= acc_start;
      acc_ack <= acc_issued;
      tbl_issued <= tbl_gnt;
      tbl_rvalid <= tbl_issued;
    end

  assign acc_rdata = table_word;
  assign tbl_rdata = table_word;

  // code table C0
  assign sram_men = array_read || acc_start || tbl_req;
  assign sram_wen = acc_start && acc_we;
  assign sram_addr = array_read ? read_address : (acc_start ? acc_addr : tbl_addr);

  for (genvar k = 0; k < 4; k++) begin : g_strobe
    assign sram_bm[8*k +: 8] = {8{acc_wstrb[k]}};
  end

  srch_sram_256x32 u_table (
    .clk(clk),
    .men(sram_men),
    .wen(sram_wen),
    .ren(!sram_wen),
    .addr(sram_addr),
    .din(acc_wdata),
    .bm(sram_bm),
    .dout(sram_dout)
  );

endmodule
