// Sample capture

module srch_capture
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [19:0] tmr_time,
  output logic [23:0] captured,
  output logic [23:0] smp_count,
  output logic [19:0] tmr_now,
  output logic        tmr_new,
  output logic        slot_tick,
  output logic        sf_tick,
  output logic [23:0] slot_anchor,
  output logic [23:0] sf_anchor,
  output logic [3:0]  slot_number,
  input  logic        ring_rd_en,
  input  logic [10:0] ring_rd_addr,
  output logic [63:0] ring_rd_data
);

  localparam logic [23:0] COUNT_LAST = 24'(SMP_MOD - 1);
  localparam logic [21:0] WORDS_LAST = 22'(SMP_MOD / 4 - 1);

  logic        entry_valid;
  logic [15:0] entry_sample;
  logic [19:0] entry_time;
  logic        entry_seen;

  logic        early_valid;
  logic [15:0] early_sample;
  logic [19:0] early_time;
  logic        early_seen;
  logic        early_new;
  logic [7:0]  slot_residue;
  logic [7:0]  sf_residue;
  logic        slot_low_zero;
  logic        sf_low_zero;

  logic        late_valid;
  logic [15:0] late_sample;
  logic [4:0]  slot_split;
  logic        slot_edge;
  logic        sf_edge;
  logic [23:0] count_next;
  logic        slot_clk;
  logic        sf_clk;

  logic [47:0] pack;
  logic [2:0]  pack_load;
  logic        word_load;
  logic        word_clk;
  logic [1:0]  word_bank;
  logic [8:0]  word_addr;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [8:0]  write_addr;
  logic [2:0][63:0] write_data;
  logic [21:0] captured_words;

  logic [2:0]  read_bank;
  logic [2:1]  read_first;
  logic [2:1]  read_second;
  logic [2:0]  write_go;
  logic [2:0]  bank_men;
  logic [8:0]  bank_addr [3];
  logic [63:0] bank_dout [3];
  logic [63:0] bank_data [3];

  // Residue of 64 x index modulo 75, for the tick tests
  function automatic logic [6:0] residue64(input logic [5:0] index);
    logic [6:0] result;
    result = '0;
    for (int k = 0; k < 64; k++) begin
      if (index == 6'(k)) begin
        result = 7'((k * 64) % 75);
      end
    end
    return result;
  endfunction

  // Slot of a residue below 150, with bit 4 set where the residue is a multiple of 5 modulo 75
  function automatic logic [4:0] slot_of(input logic [7:0] residue);
    logic [4:0] result;
    result = '0;
    for (int k = 0; k < 150; k++) begin
      if (residue == 8'(k)) begin
        result = {((k % 75) % 5 == 0), 4'((k % 75) / 5)};
      end
    end
    return result;
  endfunction

  // Register the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_seen <= 1'b0;
    end else begin
      entry_valid <= smp_valid;
      entry_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    entry_sample <= {smp_q, smp_i};
    entry_time <= tmr_time;
  end

  // Split the tick tests
  // A slot starts at a multiple of 2,560 = 512 x 5 and a subframe at 19,200 = 256 x 75. The upper timer bits are reduced modulo 75 in two steps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_seen <= 1'b0;
      early_new <= 1'b0;
    end else begin
      early_valid <= entry_valid;
      early_seen <= entry_seen;
      early_new <= entry_seen & (!early_seen | (entry_time != early_time));
    end
  end

  always_ff @(posedge clk) begin
    early_sample <= entry_sample;
    early_time <= entry_time;
    slot_residue <= 8'(residue64({1'b0, entry_time[19:15]})) + 8'(entry_time[14:9]);
    sf_residue <= 8'(residue64(entry_time[19:14])) + 8'(entry_time[13:8]);
    slot_low_zero <= (entry_time[8:0] == '0);
    sf_low_zero <= (entry_time[7:0] == '0);
  end

  // Detect ticks
  assign slot_split = slot_of(slot_residue);
  assign slot_edge = early_new & slot_low_zero & slot_split[4];
  assign sf_edge = early_new & sf_low_zero & ((sf_residue == 8'd0) | (sf_residue == 8'd75));

  // Count samples
  assign count_next = !late_valid ? smp_count : (smp_count == COUNT_LAST) ? '0 : smp_count + 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      smp_count <= '0;
      tmr_now <= '0;
      tmr_new <= 1'b0;
      slot_tick <= 1'b0;
      sf_tick <= 1'b0;
    end else begin
      late_valid <= early_valid;
      smp_count <= count_next;
      tmr_now <= early_time;
      tmr_new <= early_new;
      slot_tick <= slot_edge;
      sf_tick <= sf_edge;
    end
  end

  // Hold the tick anchors
  srch_icg u_slot_icg (
    .clk(clk),
    .en(!rst_n || slot_edge),
    .test_en(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_anchor <= '0;
      slot_number <= '0;
    end else if (slot_edge) begin
      slot_anchor <= count_next;
      slot_number <= slot_split[3:0];
    end
  end

  srch_icg u_sf_icg (
    .clk(clk),
    .en(!rst_n || sf_edge),
    .test_en(scan_en),
    .gclk(sf_clk)
  );

  always_ff @(posedge sf_clk) begin
    if (!rst_n) begin
      sf_anchor <= '0;
    end else if (sf_edge) begin
      sf_anchor <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    late_sample <= early_sample;
  end

  // Pack four samples a word
  for (genvar slot = 0; slot < 3; slot++) begin : g_pack
    logic pack_clk;

    assign pack_load[slot] = late_valid && smp_count[1:0] == 2'(slot);

    srch_icg u_pack_icg (
      .clk(clk),
      .en(pack_load[slot]),
      .test_en(scan_en),
      .gclk(pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      if (pack_load[slot]) begin
        pack[16*slot +: 16] <= late_sample;
      end
    end
  end

  assign word_load = late_valid && smp_count[1:0] == 2'd3;

  srch_icg u_word_icg (
    .clk(clk),
    .en(word_load),
    .test_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_load) begin
      write_bank <= 3'b001 << word_bank;
      write_addr <= word_addr;
    end
  end

  // Each SRAM has its own write-data register, placed at its pins. A clock gate loads only the target bank's register, so no enable has to reach every bit across the strip.
  for (genvar bank = 0; bank < 3; bank++) begin : g_write
    logic write_clk;

    srch_icg u_icg (
      .clk(clk),
      .en(late_valid && smp_count[1:0] == 2'd3 && word_bank == 2'(bank)),
      .test_en(scan_en),
      .gclk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data[bank] <= {late_sample, pack};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_bank <= '0;
      word_addr <= '0;
    end else if (late_valid && smp_count[1:0] == 2'd3) begin
      word_addr <= word_addr + 9'd1;
      if (word_addr == 9'd511) begin
        word_bank <= (word_bank == 2'd2) ? 2'd0 : word_bank + 2'd1;
      end
    end
  end

  // Write when the ring is free
  // A word waits at most three cycles, because the array leaves a cycle in every four without a read. The next word arrives four cycles later at the earliest.
  assign read_bank = ring_rd_en ? (3'b001 << ring_rd_addr[10:9]) : 3'b000;
  assign write_go = write_valid ? (write_bank & ~read_bank) : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      captured_words <= '0;
    end else begin
      if (late_valid && smp_count[1:0] == 2'd3) begin
        write_valid <= 1'b1;
      end else if (write_go != '0) begin
        write_valid <= 1'b0;
      end
      if (write_go != '0) begin
        captured_words <= (captured_words == WORDS_LAST) ? '0 : captured_words + 22'd1;
      end
    end
  end

  assign captured = {captured_words, 2'b00};

  // Drive the ring
  assign bank_men = read_bank | write_go;

  for (genvar bank = 0; bank < 3; bank++) begin : g_ring
    assign bank_addr[bank] = read_bank[bank] ? ring_rd_addr[8:0] : write_addr;
  end

  srch_sram_512x64 u_ring0 (
    .clk(clk),
    .men(bank_men[0]),
    .wen(write_go[0]),
    .ren(read_bank[0]),
    .addr(bank_addr[0]),
    .din(write_data[0]),
    .dout(bank_dout[0])
  );

  srch_sram_512x64 u_ring1 (
    .clk(clk),
    .men(bank_men[1]),
    .wen(write_go[1]),
    .ren(read_bank[1]),
    .addr(bank_addr[1]),
    .din(write_data[1]),
    .dout(bank_dout[1])
  );

  srch_sram_512x64 u_ring2 (
    .clk(clk),
    .men(bank_men[2]),
    .wen(write_go[2]),
    .ren(read_bank[2]),
    .addr(bank_addr[2]),
    .din(write_data[2]),
    .dout(bank_dout[2])
  );

  // Return read data
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_data[bank] <= bank_dout[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= '0;
      read_second <= '0;
    end else begin
      read_first <= read_bank[2:1];
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    ring_rd_data <= read_second[1] ? bank_data[1] : (read_second[2] ? bank_data[2] : bank_data[0]);
  end

endmodule
