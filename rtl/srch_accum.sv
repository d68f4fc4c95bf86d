// Energy accumulation

module srch_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        nrg_valid,
  input  logic [15:0] nrg_value,
  input  logic [12:0] nrg_addr,
  input  logic        nrg_add,
  input  logic        nrg_last,
  output logic        nrg_stored,
  input  logic        ro_start,
  input  logic [12:0] ro_base,
  input  logic [12:0] ro_count,
  input  logic        ro_abort,
  output logic        ro_valid,
  output logic [15:0] ro_value,
  output logic [12:0] ro_index,
  output logic        ro_last
);

  logic        gclk;
  logic        active;

  logic [47:0] gather_data;
  logic [2:0]  gather_mask;
  logic        flush;
  logic [63:0] flush_data;
  logic [3:0]  flush_mask;

  logic        read_valid;
  logic [2:0]  read_bank;
  logic [8:0]  read_addr;
  logic [63:0] read_data;
  logic [3:0]  read_mask;
  logic        read_add;
  logic        read_last;

  logic        pend_valid;
  logic [2:0]  pend_bank;
  logic [8:0]  pend_addr;
  logic [63:0] pend_data;
  logic [3:0]  pend_mask;
  logic        pend_add;
  logic        pend_last;

  logic        merge_valid;
  logic [2:0]  merge_bank;
  logic [8:0]  merge_addr;
  logic [63:0] merge_data;
  logic [3:0]  merge_mask;
  logic        merge_add;
  logic        merge_last;
  logic [63:0] merge_new [3];

  logic        write_valid;
  logic [2:0]  write_bank;
  logic [8:0]  write_addr;
  logic [2:0][63:0] write_data;
  logic        write_last;

  logic        stream_active;
  logic [12:0] stream_addr;
  logic [12:0] stream_left;
  logic [12:0] stream_index;
  logic [2:0]  stream_bank;
  logic        fetch_valid;
  logic [2:1]  fetch_bank;
  logic [1:0]  fetch_slot;
  logic [12:0] fetch_index;
  logic        fetch_last;
  logic        pick_valid;
  logic [2:1]  pick_bank;
  logic [1:0]  pick_slot;
  logic [12:0] pick_index;
  logic        pick_last;
  logic [63:0] pick_word;

  logic [2:0]  bank_men;
  logic [2:0]  bank_wen;
  logic [2:0]  bank_ren;
  logic [8:0]  bank_addr;
  logic [63:0] bank_dout [3];
  logic [63:0] bank_data [3];

  // Gate the data registers while idle
  assign active = nrg_valid | read_valid | pend_valid | merge_valid | write_valid | stream_active | fetch_valid | pick_valid;

  srch_icg u_icg (
    .clk(clk),
    .en(active),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // Gather energies into words
  // Energies of a batch arrive at consecutive addresses. A word is complete at slot 3 or at the batch's last energy.
  assign flush = nrg_valid & ((nrg_addr[1:0] == 2'd3) | nrg_last);

  always_comb begin
    flush_data = {nrg_value, gather_data};
    flush_mask = {1'b0, gather_mask};
    for (int slot = 0; slot < 4; slot++) begin
      if (nrg_addr[1:0] == 2'(slot)) begin
        flush_data[16*slot +: 16] = nrg_value;
        flush_mask[slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_mask <= '0;
    end else if (nrg_valid) begin
      gather_mask <= flush ? 3'd0 : flush_mask[2:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (nrg_valid) begin
      gather_data <= flush_data[47:0];
    end
  end

  // Read the word to update
  // A read waits while the previous word is written. Only a batch's short last word can meet that write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (flush) begin
      read_valid <= 1'b1;
    end else if (!write_valid) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      read_bank <= 3'b001 << nrg_addr[12:11];
      read_addr <= nrg_addr[10:2];
      read_data <= flush_data;
      read_mask <= flush_mask;
      read_add <= nrg_add;
      read_last <= nrg_last;
    end
  end

  // Wait for the read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      pend_valid <= read_valid & !write_valid;
      merge_valid <= pend_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pend_bank <= read_bank;
    pend_addr <= read_addr;
    pend_data <= read_data;
    pend_mask <= read_mask;
    pend_add <= read_add;
    pend_last <= read_last;
  end

  // Merge with the stored word
  always_ff @(posedge gclk) begin
    merge_bank <= pend_bank;
    merge_addr <= pend_addr;
    merge_data <= pend_data;
    merge_mask <= pend_mask;
    merge_add <= pend_add;
    merge_last <= pend_last;
  end

  // Each bank has its own merge and its own gated write-data register, so that the read-modify-write stays at the bank's pins.
  function automatic logic [63:0] merge_word(input logic [63:0] old, input logic [63:0] data, input logic [3:0] mask,
                                              input logic add);
    logic [63:0] result;
    logic [16:0] total;
    for (int slot = 0; slot < 4; slot++) begin
      total = {1'b0, old[16*slot +: 16]} + {1'b0, data[16*slot +: 16]};
      if (!mask[slot]) begin
        result[16*slot +: 16] = old[16*slot +: 16];
      end else if (!add) begin
        result[16*slot +: 16] = data[16*slot +: 16];
      end else if (total[16]) begin
        result[16*slot +: 16] = 16'hFFFF;
      end else begin
        result[16*slot +: 16] = total[15:0];
      end
    end
    return result;
  endfunction

  for (genvar bank = 0; bank < 3; bank++) begin : g_merge
    assign merge_new[bank] = merge_word(bank_data[bank], merge_data, merge_mask, merge_add);

    logic write_clk;

    srch_icg u_icg (
      .clk(clk),
      .en(merge_valid && merge_bank[bank]),
      .test_en(scan_en),
      .gclk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data[bank] <= merge_new[bank];
    end
  end

  // Write the word back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      nrg_stored <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      nrg_stored <= write_valid & write_last;
    end
  end

  always_ff @(posedge gclk) begin
    write_bank <= merge_bank;
    write_addr <= merge_addr;
    write_last <= merge_last;
  end

  // Stream a region
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else if (ro_abort) begin
      stream_active <= 1'b0;
    end else if (ro_start) begin
      stream_active <= (ro_count != '0);
    end else if (stream_active && stream_left == 13'd1) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ro_start) begin
      stream_addr <= ro_base;
      stream_left <= ro_count;
      stream_index <= '0;
    end else if (stream_active) begin
      stream_addr <= stream_addr + 13'd1;
      stream_left <= stream_left - 13'd1;
      stream_index <= stream_index + 13'd1;
    end
  end

  assign stream_bank = 3'b001 << stream_addr[12:11];

  // Pick the streamed energy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      pick_valid <= 1'b0;
      ro_valid <= 1'b0;
    end else begin
      fetch_valid <= stream_active & !ro_abort & !ro_start;
      pick_valid <= fetch_valid & !ro_abort & !ro_start;
      ro_valid <= pick_valid & !ro_abort & !ro_start;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_bank <= stream_bank[2:1];
    fetch_slot <= stream_addr[1:0];
    fetch_index <= stream_index;
    fetch_last <= (stream_left == 13'd1);
    pick_bank <= fetch_bank;
    pick_slot <= fetch_slot;
    pick_index <= fetch_index;
    pick_last <= fetch_last;
  end

  always_comb begin
    pick_word = bank_data[0];
    if (pick_bank[1]) begin
      pick_word = bank_data[1];
    end
    if (pick_bank[2]) begin
      pick_word = bank_data[2];
    end
  end

  always_ff @(posedge gclk) begin
    ro_value <= pick_word[16*pick_slot +: 16];
    ro_index <= pick_index;
    ro_last <= pick_last;
  end

  // Drive the banks
  // One address bus serves all three banks, because reads, writes and the stream never share a cycle.
  assign bank_men = (read_valid & !write_valid ? read_bank : 3'b000) | (write_valid ? write_bank : 3'b000) | (stream_active ? stream_bank : 3'b000);
  assign bank_wen = write_valid ? write_bank : 3'b000;
  assign bank_ren = bank_men & ~bank_wen;
  assign bank_addr = write_valid ? write_addr : (stream_active ? stream_addr[10:2] : read_addr);

  srch_sram_512x64 u_bank0 (
    .clk(clk),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr),
    .din(write_data[0]),
    .dout(bank_dout[0])
  );

  srch_sram_512x64 u_bank1 (
    .clk(clk),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr),
    .din(write_data[1]),
    .dout(bank_dout[1])
  );

  srch_sram_512x64 u_bank2 (
    .clk(clk),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr),
    .din(write_data[2]),
    .dout(bank_dout[2])
  );

  // Register the read words
  // These registers stay on the ungated clock, in one clock group with the banks.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_data[bank] <= bank_dout[bank];
    end
  end

endmodule
