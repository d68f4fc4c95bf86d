// Measurement queue and report port

module srch_report
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [63:0] rq_header,
  output logic [3:0]  pk_sel,
  input  logic [23:0] pk_value,
  input  logic [12:0] pk_index,
  output logic        rq_done,
  output logic [8:0]  q_words,
  output logic        q_reports,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last
);

  // Five beats cover the four cycles from a read decision to the port plus the beat being sent.
  localparam int PREFETCH = 5;

  logic                header_take;
  logic                copying;
  logic [4:0]          entries_left;
  logic                write_now;
  logic                read_now;
  logic [7:0]          write_pointer;
  logic [7:0]          read_pointer;
  logic [2:0]          pending;
  logic [8:0]          q_free;
  logic [8:0]          reports;
  logic [8:0]          reports_next;

  logic                memory_enable;
  logic                memory_write;
  logic                memory_read;
  logic [7:0]          memory_address;
  logic [63:0]         memory_data_in;
  logic                memory_data_clk;
  logic [63:0]         memory_data_out;

  logic                read_at_macro;
  logic                read_arrived;
  logic [63:0]         read_data;
  logic [4:0]          beats_left;
  logic                arrived_header;
  logic                arrived_last;

  logic                send;
  logic [PREFETCH-1:0] filled;
  logic [PREFETCH-1:0] kept;
  logic                port_load;
  logic                port_clk;
  logic [PREFETCH-2:0] spare_load;
  logic [PREFETCH-2:0][63:0] spare;
  logic [PREFETCH-2:0] spare_last;
  logic [63:0]         behind [PREFETCH-1];
  logic [PREFETCH-2:0] behind_last;

  // accept a request and copy its entries
  assign header_take = rq_valid && rq_ready;
  assign write_now = header_take || copying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_ready <= 1'b0;
      copying <= 1'b0;
      rq_done <= 1'b0;
      pk_sel <= '0;
      entries_left <= '0;
    end else begin
      rq_done <= 1'b0;
      if (header_take) begin
        pk_sel <= '0;
        entries_left <= rq_header[20:16];
        if (rq_header[20:16] == '0) begin
          rq_done <= 1'b1;
        end else begin
          copying <= 1'b1;
          rq_ready <= 1'b0;
        end
      end else if (copying) begin
        pk_sel <= pk_sel + 4'd1;
        entries_left <= entries_left - 5'd1;
        if (entries_left == 5'd1) begin
          copying <= 1'b0;
          rq_ready <= 1'b1;
          rq_done <= 1'b1;
        end
      end else begin
        rq_ready <= 1'b1;
      end
    end
  end

  // read ahead while the prefetch has room
  // Writes take the macro first, because the report writer must never wait.
  assign read_now = !write_now && !q_free[8] && (pending != 3'(PREFETCH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      q_free <= 9'(QUEUE_WORDS);
      pending <= '0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (write_now) begin
        q_free <= q_free - 9'd1;
      end else if (read_now) begin
        q_free <= q_free + 9'd1;
      end
      if (read_now && !send) begin
        pending <= pending + 3'd1;
      end else if (send && !read_now) begin
        pending <= pending - 3'd1;
      end
    end
  end

  // count words not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_words <= '0;
    end else if (write_now && !send) begin
      q_words <= q_words + 9'd1;
    end else if (send && !write_now) begin
      q_words <= q_words - 9'd1;
    end
  end

  // drive the queue macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      memory_enable <= write_now || read_now;
      memory_write <= write_now;
      memory_read <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      memory_address <= write_pointer;
    end else if (read_now) begin
      memory_address <= read_pointer;
    end
  end

  srch_icg u_memory_data_icg (
    .clk(clk),
    .en(write_now),
    .test_en(scan_en),
    .gclk(memory_data_clk)
  );

  always_ff @(posedge memory_data_clk) begin
    if (header_take) begin
      memory_data_in <= rq_header;
    end else if (copying) begin
      memory_data_in <= {19'b0, pk_index, 8'b0, pk_value};
    end
  end

  srch_sram_256x64 u_queue (
    .clk(clk),
    .men(memory_enable),
    .wen(memory_write),
    .ren(memory_read),
    .addr(memory_address),
    .din(memory_data_in),
    .dout(memory_data_out)
  );

  // capture read data
  always_ff @(posedge clk) begin
    read_data <= memory_data_out;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_at_macro <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_at_macro <= memory_read;
      read_arrived <= read_at_macro;
    end
  end

  // mark the last beat of each report
  assign arrived_header = (beats_left == '0);
  assign arrived_last = arrived_header ? (read_data[20:16] == '0) : (beats_left == 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (read_arrived) begin
      beats_left <= arrived_header ? read_data[20:16] : beats_left - 5'd1;
    end
  end

  // buffer beats for the port
  // The port register is entry 0, and the spare entries move up one place on every beat sent.
  assign send = rpt_valid && rpt_ready;
  assign kept = send ? (filled >> 1) : filled;
  assign rpt_valid = filled[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= read_arrived ? {kept[PREFETCH-2:0], 1'b1} : kept;
    end
  end

  assign port_load = (read_arrived && !kept[0]) || (send && filled[1]);

  srch_icg u_port_icg (
    .clk(clk),
    .en(!rst_n || port_load),
    .test_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      rpt_data <= '0;
      rpt_last <= 1'b0;
    end else if (read_arrived && !kept[0]) begin
      rpt_data <= read_data;
      rpt_last <= arrived_last;
    end else if (send && filled[1]) begin
      rpt_data <= spare[0];
      rpt_last <= spare_last[0];
    end
  end

  always_comb begin
    for (int i = 0; i < PREFETCH - 2; i++) begin
      behind[i] = spare[i+1];
      behind_last[i] = spare_last[i+1];
    end
    behind[PREFETCH-2] = spare[PREFETCH-2];
    behind_last[PREFETCH-2] = spare_last[PREFETCH-2];
  end

  for (genvar i = 0; i < PREFETCH - 1; i++) begin : g_spare
    logic spare_clk;

    assign spare_load[i] = (read_arrived && !kept[i+1] && kept[i]) || send;

    srch_icg u_spare_icg (
      .clk(clk),
      .en(spare_load[i]),
      .test_en(scan_en),
      .gclk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      if (read_arrived && !kept[i+1] && kept[i]) begin
        spare[i] <= read_data;
        spare_last[i] <= arrived_last;
      end else if (send) begin
        spare[i] <= behind[i];
        spare_last[i] <= behind_last[i];
      end
    end
  end

  // count whole reports
  always_comb begin
    reports_next = reports;
    if (rq_done && !(send && rpt_last)) begin
      reports_next = reports + 9'd1;
    end else if (!rq_done && send && rpt_last) begin
      reports_next = reports - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reports <= '0;
      q_reports <= 1'b0;
    end else begin
      reports <= reports_next;
      q_reports <= (reports_next != '0);
    end
  end

endmodule
