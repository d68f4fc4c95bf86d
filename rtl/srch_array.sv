// Correlator array

module srch_array
  import srch_pkg::*;
#(
  parameter int LANES = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                bat_valid,
  output logic                bat_ready,
  input  logic [23:0]         bat_first,
  input  logic [2:0]          bat_type,
  input  logic [5:0]          bat_codes,
  input  logic [4:0]          bat_code_first,
  input  logic [5:0]          bat_group,
  input  logic [15:0]         bat_phase,
  input  logic [3:0]          bat_shift,
  input  logic [5:0]          bat_npos,
  input  logic [12:0]         bat_eaddr,
  input  logic                bat_add,
  output logic                bat_start,
  output logic                bat_end,
  output logic                bat_done,
  output logic                bat_overrun,
  input  logic                abort,
  output logic                idle,

  input  logic [23:0]         captured,
  output logic                ring_rd_en,
  output logic [10:0]         ring_rd_addr,
  input  logic [63:0]         ring_rd_data,

  output logic                cg_load,
  output logic [2:0]          cg_type,
  output logic [5:0]          cg_codes,
  output logic [4:0]          cg_code_first,
  output logic [5:0]          cg_group,
  output logic [15:0]         cg_phase,
  input  logic                cg_ready,
  output logic                cg_step,
  input  logic [63:0]         cg_chips,

  output logic                hold_valid,
  output logic signed [17:0]  hold_i,
  output logic signed [17:0]  hold_q,
  output logic [3:0]          hold_shift,
  output logic [12:0]         hold_addr,
  output logic                hold_add,
  output logic                hold_last,
  input  logic                nrg_stored
);

  // The window holds one 4-sample chunk more than the taps. The shadow then fills with whole chunks at any alignment.
  localparam int CHUNKS = (LANES + 3) / 4 + 1;
  localparam int WINDOW = 4 * CHUNKS;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int DEPTH = 4;
  localparam int LANE_BITS = index_bits(LANES);
  localparam int SIZES = size_count();
  localparam logic [23:0] MOD_VALUE = 24'(SMP_MOD);
  localparam logic [23:0] MOD_HALF = 24'(SMP_MOD / 2);
  localparam logic [23:0] MARGIN = 24'(OVERRUN_MARGIN);

  // Code-set sizes are the divisors of LANES up to 32 streams, and the WCDMA sizes 8 and 16.
  function automatic bit size_allowed(input int g);
    return (g <= LANES) && (g <= 32) && ((LANES % g == 0) || (g == 8) || (g == 16));
  endfunction

  function automatic int size_count();
    int count;
    count = 0;
    for (int g = 1; g <= 32; g++) begin
      if (size_allowed(g)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int size_value(input int index);
    int count;
    int result;
    count = 0;
    result = 1;
    for (int g = 1; g <= 32; g++) begin
      if (size_allowed(g)) begin
        if (count == index) begin
          result = g;
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  // Ring word index (bank, address) plus a small step
  function automatic logic [10:0] word_step(input logic [10:0] word, input logic [3:0] amount);
    logic [9:0] sum;
    logic [1:0] bank;
    sum = {1'b0, word[8:0]} + 10'(amount);
    bank = word[10:9];
    if (sum[9]) begin
      bank = (bank == 2'd2) ? 2'd0 : bank + 2'd1;
    end
    return {bank, sum[8:0]};
  endfunction

  // Value modulo 3 through the residues of its bits
  function automatic logic [1:0] mod3(input logic [12:0] value);
    logic [4:0] total;
    logic [1:0] result;
    total = '0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (value[bit_index]) begin
        total = total + ((bit_index % 2 == 0) ? 5'd1 : 5'd2);
      end
    end
    result = '0;
    for (int k = 0; k < 20; k++) begin
      if (total == 5'(k)) begin
        result = 2'(k % 3);
      end
    end
    return result;
  endfunction

  // Accepted batch
  logic               next_valid;
  logic               next_id;
  logic [23:0]        next_first;
  logic [2:0]         next_type;
  logic [5:0]         next_codes;
  logic [4:0]         next_code_first;
  logic [5:0]         next_group;
  logic [15:0]        next_phase;
  logic [3:0]         next_shift;
  logic [5:0]         next_npos;
  logic [12:0]        next_eaddr;
  logic               next_add;
  logic [1:0]         next_age;
  logic [5:0]         next_g;
  logic [1:0]         next_long;
  logic               next_td;
  logic [10:0]        next_word;
  logic [SIZES-1:0]   next_gsel;
  logic [5:0]         next_count;
  logic [5:0]         next_extra;
  logic [3:0]         next_words;
  logic [10:0]        next_stream_word;
  logic [GROUPS-1:1]  next_used;
  logic               next_ok;
  logic               next_over;
  logic               next_loaded;
  logic               next_streamed;
  logic [5:0]         ng_value;
  logic [9:0]         next_need;
  logic [7:0]         next_half;
  logic [7:0]         next_stream_words;

  // Sample check
  logic [24:0]        check_diff;
  logic [23:0]        check_distance;
  logic               check_ready;
  logic               check_ok;
  logic               check_over;

  // Running batch
  logic               run_valid;
  logic               run_id;
  logic               run_td;
  logic [7:0]         run_chip;
  logic [1:0]         run_long;
  logic [7:0]         run_chunks;
  logic [SIZES-1:0]   run_gsel;
  logic [GROUPS-1:1]  run_used;
  logic [5:0]         run_count;
  logic [12:0]        run_eaddr;
  logic [3:0]         run_shift;
  logic               run_add;
  logic               code_wait;

  // Chip issue
  logic               chunk_ready;
  logic               issue;
  logic               issue_last;
  logic               pop;
  logic               arm;
  logic               accept;
  logic               load;
  logic               overrun_go;
  logic               next_valid_d;
  logic               run_valid_d;
  logic               drain_busy_d;

  // Ring reads
  logic               stream_primer;
  logic [7:0]         stream_left;
  logic [10:0]        stream_word;
  logic               stream_id;
  logic [1:0]         stream_align;
  logic [2:0]         stream_pending;
  logic [3:0]         shadow_left;
  logic [10:0]        shadow_word;
  logic [3:0]         shadow_chunks;
  logic               stream_load;
  logic               stream_request;
  logic               shadow_request;
  logic               read_allowed;
  logic               grant_stream;
  logic               grant_shadow;
  logic [1:0]         read_history;
  logic [5:0]         tag [4];
  logic               arrive;
  logic               arrive_stream;
  logic               arrive_primer;
  logic               arrive_id;
  logic [1:0]         arrive_align;
  logic [127:0]       joined;
  logic [63:0]        chunk;
  logic               chunk_write;
  logic               stream_issue;

  // Stream chunks
  logic [2:0]         fifo_count;
  logic [1:0]         fifo_head;
  logic [1:0]         fifo_tail;
  logic [DEPTH-1:0]   fifo_id;
  logic [63:0]        fifo_data [DEPTH];

  // Window
  logic               window_clk;
  logic [15:0]        window [WINDOW];
  logic [15:0]        shadow [WINDOW];
  logic [63:0]        stream_prev;
  logic [63:0]        shadow_prev;
  logic [31:0]        pair;

  // Lanes
  logic [GROUPS-1:0]  group_used;
  logic [GROUPS-1:0]  tail_used;
  logic [GROUPS-1:0]  group_clk;
  logic [GROUPS-1:0]  lane_step;
  logic [GROUPS-1:0]  lane_first;
  logic [GROUPS-1:0]  lane_last;
  logic [15:0]        lane_sample [LANES];
  logic [1:0]         lane_chip [LANES];
  logic signed [17:0] lane_hold_i [LANES];
  logic signed [17:0] lane_hold_q [LANES];

  // Drain
  logic               drain_busy;
  logic               drain_begin;
  logic               drain_active;
  logic [5:0]         drain_index;
  logic [5:0]         drain_count;
  logic [12:0]        drain_eaddr;
  logic [3:0]         drain_shift;
  logic               drain_add;
  logic               command_clk;
  logic               run_clk;
  logic               drain_clk;
  logic               hold_clk;

  // Issue a chip
  // The first chip waits for the code unit. A chip whose stream chunk has not arrived waits too, and the lanes add zero meanwhile.
  assign chunk_ready = (run_chunks == '0) | ((fifo_count != '0) & (fifo_id[fifo_head] == run_id));
  assign issue = run_valid & chunk_ready & ((run_chip != '0) | cg_ready);
  assign issue_last = issue & (&run_chip[5:0]) & (run_chip[6] == run_long[0]) & (run_chip[7] == run_long[1]);
  assign pop = issue & run_chip[0] & (run_chunks != '0);
  assign cg_step = issue & !issue_last;

  // Load the code unit
  // A table batch is followed by a cycle with neither a step nor a load, in which the code unit serves a waiting table access.
  assign load = next_valid & !next_loaded & !next_over & !abort & ((!run_valid & !code_wait) | (issue_last & !run_td));
  assign cg_load = load;
  assign cg_type = next_type;
  assign cg_codes = next_codes;
  assign cg_code_first = next_code_first;
  assign cg_group = next_group;
  assign cg_phase = next_phase;

  // Move the next batch into the window
  assign arm = next_valid & next_ok & (shadow_chunks == 4'(CHUNKS)) & (next_loaded | load) & (!run_valid | issue_last) & !abort;

  // Accept and drop batches
  assign accept = bat_valid & bat_ready;
  assign overrun_go = next_valid & next_over & !run_valid & !drain_busy & !abort;

  always_comb begin
    next_valid_d = next_valid;
    if (accept) begin
      next_valid_d = 1'b1;
    end
    if (arm | overrun_go | abort) begin
      next_valid_d = 1'b0;
    end
    run_valid_d = run_valid;
    if (issue_last | abort) begin
      run_valid_d = 1'b0;
    end
    if (arm) begin
      run_valid_d = 1'b1;
    end
    drain_busy_d = drain_busy;
    if (nrg_stored) begin
      drain_busy_d = 1'b0;
    end
    if (issue_last & !abort) begin
      drain_busy_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      run_valid <= 1'b0;
      drain_busy <= 1'b0;
      bat_ready <= 1'b0;
      idle <= 1'b1;
      next_id <= 1'b0;
    end else begin
      next_valid <= next_valid_d;
      run_valid <= run_valid_d;
      drain_busy <= drain_busy_d;
      bat_ready <= !next_valid_d & !overrun_go;
      idle <= !(next_valid_d | run_valid_d | drain_busy_d);
      if (accept) begin
        next_id <= !next_id;
      end
    end
  end

  // Report batch events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bat_start <= 1'b0;
      bat_end <= 1'b0;
      bat_done <= 1'b0;
      bat_overrun <= 1'b0;
    end else begin
      bat_start <= issue & (run_chip == '0) & !abort;
      bat_end <= issue_last & !abort;
      bat_done <= nrg_stored;
      bat_overrun <= overrun_go;
    end
  end

  // Latch the command
  srch_icg u_command_icg (
    .clk(clk),
    .en(accept),
    .test_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (accept) begin
      next_first <= bat_first;
      next_type <= bat_type;
      next_codes <= bat_codes;
      next_code_first <= bat_code_first;
      next_group <= bat_group;
      next_phase <= bat_phase;
      next_shift <= bat_shift;
      next_npos <= bat_npos;
      next_eaddr <= bat_eaddr;
      next_add <= bat_add;
    end
  end

  // Derive the batch shape over three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_age <= '0;
    end else if (accept) begin
      next_age <= '0;
    end else if (next_age != 2'd3) begin
      next_age <= next_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    case (next_type)
      TYPE_PSC: next_g <= 6'd1;
      TYPE_SSC: next_g <= 6'd16;
      TYPE_SCR: next_g <= 6'd8;
      default: next_g <= next_codes;
    endcase
    case (next_type)
      TYPE_SYNCDL: next_long <= 2'b00;
      TYPE_MIDAMBLE: next_long <= 2'b01;
      default: next_long <= 2'b11;
    endcase
    next_td <= (next_type == TYPE_SYNCDL) | (next_type == TYPE_MIDAMBLE);
    next_word <= {mod3(next_first[23:11]), next_first[10:2]};
  end

  // Positions per batch
  always_comb begin
    ng_value = '0;
    for (int d = 0; d < SIZES; d++) begin
      if (next_g == 6'(size_value(d))) begin
        ng_value = 6'(LANES / size_value(d));
      end
    end
  end

  // Batch length L, twice L and half L from the two length flags (64, 128 or 256 chips)
  assign next_need = {next_long[1], next_long[0] & !next_long[1], !next_long[0], 1'b0, next_extra};
  assign next_half = {next_long[1], next_long[0] & !next_long[1], !next_long[0], 5'd0};
  assign next_stream_words = next_half + 8'(next_words) - 8'(CHUNKS);

  always_ff @(posedge clk) begin
    for (int d = 0; d < SIZES; d++) begin
      next_gsel[d] <= (next_g == 6'(size_value(d)));
    end
    next_count <= 6'(next_npos * next_g);
    next_extra <= ng_value + 6'd2;
    // A batch reads ring words up to the one after its last lane sample, (first + 2L + NG - 3) / 4 + 1. The count beyond L / 2 is kept.
    next_words <= 4'((7'(next_first[1:0]) + 7'(ng_value) + 7'd5) >> 2);
    next_stream_word <= word_step(next_word, 4'(CHUNKS));
    for (int h = 1; h < GROUPS; h++) begin
      next_used[h] <= (next_count > 6'(h * GROUP_LANES));
    end
  end

  // Check the samples against capture
  // The distance from the first sample to the capture point is taken modulo SMP_MOD. Above half the range the batch lies ahead of capture and waits.
  always_ff @(posedge clk) begin
    check_diff <= {1'b0, captured} - {1'b0, next_first};
    check_distance <= check_diff[24] ? check_diff[23:0] + MOD_VALUE : check_diff[23:0];
  end

  assign check_ready = next_valid & (next_age == 2'd3) & !next_ok & !next_over;
  assign check_ok = (check_distance > 24'(next_need)) & (check_distance <= MARGIN);
  assign check_over = (check_distance > MARGIN) & (check_distance < MOD_HALF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ok <= 1'b0;
      next_over <= 1'b0;
      next_loaded <= 1'b0;
      next_streamed <= 1'b0;
    end else if (accept) begin
      next_ok <= 1'b0;
      next_over <= 1'b0;
      next_loaded <= 1'b0;
      next_streamed <= 1'b0;
    end else begin
      if (check_ready & check_ok) begin
        next_ok <= 1'b1;
      end
      if (check_ready & check_over) begin
        next_over <= 1'b1;
      end
      if (load) begin
        next_loaded <= 1'b1;
      end
      if (stream_load) begin
        next_streamed <= 1'b1;
      end
    end
  end

  // Take the next batch into the run slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_chip <= '0;
      run_chunks <= '0;
      code_wait <= 1'b0;
    end else begin
      code_wait <= abort | (issue_last & run_td);
      if (arm) begin
        run_chip <= '0;
        run_chunks <= next_stream_words - 8'd1;
      end else begin
        if (issue) begin
          run_chip <= run_chip + 8'd1;
        end
        if (pop) begin
          run_chunks <= run_chunks - 8'd1;
        end
      end
    end
  end

  srch_icg u_run_icg (
    .clk(clk),
    .en(arm),
    .test_en(scan_en),
    .gclk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (arm) begin
      run_id <= next_id;
      run_td <= next_td;
      run_long <= next_long;
      run_gsel <= next_gsel;
      run_used <= next_used;
      run_count <= next_count;
      run_eaddr <= next_eaddr;
      run_shift <= next_shift;
      run_add <= next_add;
    end
  end

  // Choose a ring read
  // Capture needs one cycle in any four without a read to write its buffered word. The running batch's stream goes first.
  assign stream_load = (stream_left == '0) & next_valid & next_ok & !next_streamed & !abort;
  assign stream_request = (stream_left != '0) & (stream_primer | (({1'b0, fifo_count} + {1'b0, stream_pending}) < 4'(DEPTH)));
  assign shadow_request = (shadow_left != '0);
  assign read_allowed = !(ring_rd_en & read_history[0] & read_history[1]);
  assign grant_stream = read_allowed & stream_request & !abort;
  assign grant_shadow = read_allowed & !stream_request & shadow_request & !abort;
  assign stream_issue = grant_stream & !stream_primer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rd_en <= 1'b0;
      read_history <= '0;
    end else begin
      ring_rd_en <= grant_stream | grant_shadow;
      read_history <= {read_history[0], ring_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    ring_rd_addr <= grant_stream ? stream_word : shadow_word;
  end

  // Walk the stream words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_left <= '0;
      stream_pending <= '0;
      stream_primer <= 1'b0;
    end else if (abort) begin
      stream_left <= '0;
      stream_pending <= '0;
    end else begin
      if (stream_load) begin
        stream_left <= next_stream_words;
        stream_primer <= 1'b1;
      end else if (grant_stream) begin
        stream_left <= stream_left - 8'd1;
        stream_primer <= 1'b0;
      end
      stream_pending <= stream_pending + {2'b0, stream_issue} - {2'b0, chunk_write};
    end
  end

  always_ff @(posedge clk) begin
    if (stream_load) begin
      stream_word <= next_stream_word;
      stream_id <= next_id;
      stream_align <= next_first[1:0];
    end else if (grant_stream) begin
      stream_word <= word_step(stream_word, 4'd1);
    end
  end

  // Walk the shadow words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_left <= '0;
      shadow_chunks <= '0;
    end else if (abort) begin
      shadow_left <= '0;
      shadow_chunks <= '0;
    end else begin
      if (check_ready & check_ok) begin
        shadow_left <= 4'(CHUNKS + 1);
      end else if (grant_shadow) begin
        shadow_left <= shadow_left - 4'd1;
      end
      if (arm) begin
        shadow_chunks <= '0;
      end else if (arrive & !arrive_stream & !arrive_primer) begin
        shadow_chunks <= shadow_chunks + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_ready & check_ok) begin
      shadow_word <= next_word;
    end else if (grant_shadow) begin
      shadow_word <= word_step(shadow_word, 4'd1);
    end
  end

  // Tag reads until their data return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      if (grant_stream) begin
        tag[0] <= {1'b1, 1'b1, stream_primer, stream_id, stream_align};
      end else if (grant_shadow) begin
        tag[0] <= {1'b1, 1'b0, shadow_left == 4'(CHUNKS + 1), next_id, next_first[1:0]};
      end else begin
        tag[0] <= '0;
      end
      for (int stage = 1; stage < 4; stage++) begin
        tag[stage] <= abort ? 6'd0 : tag[stage-1];
      end
    end
  end

  assign arrive = tag[3][5];
  assign arrive_stream = tag[3][4];
  assign arrive_primer = tag[3][3];
  assign arrive_id = tag[3][2];
  assign arrive_align = tag[3][1:0];

  // Realign words into chunks that start at the first sample
  assign joined = {ring_rd_data, arrive_stream ? stream_prev : shadow_prev};
  assign chunk = joined[16*arrive_align +: 64];
  assign chunk_write = arrive & arrive_stream & !arrive_primer;

  // Queue stream chunks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else if (abort) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      fifo_count <= fifo_count + {2'b0, chunk_write} - {2'b0, pop};
      if (chunk_write) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_write) begin
      fifo_id[fifo_tail] <= arrive_id;
    end
  end

  // Gate the window while no batch is present
  srch_icg u_window_icg (
    .clk(clk),
    .en(run_valid | next_valid),
    .test_en(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (chunk_write) begin
      fifo_data[fifo_tail] <= chunk;
    end
    if (arrive & arrive_stream) begin
      stream_prev <= ring_rd_data;
    end
    if (arrive & !arrive_stream) begin
      shadow_prev <= ring_rd_data;
    end
  end

  // Fill the shadow window
  always_ff @(posedge window_clk) begin
    if (arrive & !arrive_stream & !arrive_primer) begin
      for (int position = 0; position < WINDOW - 4; position++) begin
        shadow[position] <= shadow[position+4];
      end
      for (int slot = 0; slot < 4; slot++) begin
        shadow[WINDOW-4+slot] <= chunk[16*slot +: 16];
      end
    end
  end

  // Shift the window two samples a chip
  assign pair = run_chip[0] ? fifo_data[fifo_head][63:32] : fifo_data[fifo_head][31:0];

  always_ff @(posedge window_clk) begin
    if (arm) begin
      for (int position = 0; position < WINDOW; position++) begin
        window[position] <= shadow[position];
      end
    end else if (issue) begin
      for (int position = 0; position < WINDOW - 2; position++) begin
        window[position] <= window[position+2];
      end
      window[WINDOW-2] <= pair[15:0];
      window[WINDOW-1] <= pair[31:16];
    end
  end

  // Steer taps and code streams to the lanes
  // Lane k takes tap k / G and code stream k mod G.
  for (genvar k = 0; k < LANES; k++) begin : g_steer
    always_comb begin
      lane_sample[k] = '0;
      lane_chip[k] = '0;
      for (int d = 0; d < SIZES; d++) begin
        if (run_gsel[d]) begin
          lane_sample[k] = lane_sample[k] | window[k / size_value(d)];
          lane_chip[k] = lane_chip[k] | cg_chips[2*(k % size_value(d)) +: 2];
        end
      end
    end
  end

  // Control the lanes
  // Group 0 always holds a valid lane.
  assign group_used = {run_used, 1'b1};

  // Every group gets its own copy of the controls, which cross the array beside the taps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_step <= '0;
      lane_first <= '0;
      lane_last <= '0;
      tail_used <= '0;
    end else begin
      lane_step <= {GROUPS{issue}};
      lane_first <= {GROUPS{issue & (run_chip == '0)}};
      lane_last <= {GROUPS{issue_last}};
      tail_used <= issue_last ? group_used : '0;
    end
  end

  for (genvar h = 0; h < GROUPS; h++) begin : g_group
    srch_icg u_icg (
      .clk(clk),
      .en((run_valid & group_used[h]) | tail_used[h]),
      .test_en(scan_en),
      .gclk(group_clk[h])
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    srch_lane u_core (
      .clk(group_clk[k / GROUP_LANES]),
      .sample(lane_sample[k]),
      .chip(lane_chip[k]),
      .step(lane_step[k / GROUP_LANES]),
      .first(lane_first[k / GROUP_LANES]),
      .last(lane_last[k / GROUP_LANES]),
      .hold_i(lane_hold_i[k]),
      .hold_q(lane_hold_q[k])
    );
  end

  // Drain the holds one lane a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_begin <= 1'b0;
      drain_active <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      drain_begin <= issue_last & !abort;
      if (drain_begin) begin
        drain_active <= 1'b1;
      end else if (drain_active && drain_index == drain_count - 6'd1) begin
        drain_active <= 1'b0;
      end
      hold_valid <= drain_active;
    end
  end

  srch_icg u_drain_icg (
    .clk(clk),
    .en(issue_last),
    .test_en(scan_en),
    .gclk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (issue_last) begin
      drain_count <= run_count;
      drain_eaddr <= run_eaddr;
      drain_shift <= run_shift;
      drain_add <= run_add;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_begin) begin
      drain_index <= '0;
    end else if (drain_active) begin
      drain_index <= drain_index + 6'd1;
    end
  end

  srch_icg u_hold_icg (
    .clk(clk),
    .en(drain_active),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (drain_active) begin
      hold_i <= lane_hold_i[drain_index[LANE_BITS-1:0]];
      hold_q <= lane_hold_q[drain_index[LANE_BITS-1:0]];
      hold_addr <= drain_eaddr + 13'(drain_index);
      hold_last <= (drain_index == drain_count - 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    hold_shift <= drain_shift;
    hold_add <= drain_add;
  end

endmodule
