// Searcher top-level testbench

`timescale 1ns / 1ps

module srch_tb;

  // event kinds and record fields, as written by model/make_cases.py
  localparam int EV_SAMPLES = 1;
  localparam int EV_TIMER = 2;
  localparam int EV_JOB = 3;
  localparam int EV_RPT_READY = 4;
  localparam int EV_AXI_WRITE = 5;
  localparam int EV_AXI_READ = 6;
  localparam int EV_AXI_SYNC = 7;
  localparam int EV_RESET_CORE = 8;
  localparam int EV_RESET_CFG = 9;
  localparam int EV_WAIT_REPORT = 10;
  localparam int EV_END = 11;
  localparam int EV_NOTE = 12;
  localparam int EV_WAIT = 13;

  localparam int READ_VALUE = 0;
  localparam int READ_SHADOW = 1;
  localparam int READ_SAMPLES = 2;
  localparam int READ_FIGURE_STEP1 = 3;
  localparam int READ_FIGURE_PREEMPT = 4;
  localparam int READ_PRINT = 5;
  localparam int READ_RANGE = 6;

  localparam int TIME_MAX = 4096;
  localparam int CTRL_MAX = 32768;
  localparam int SAMPLE_MAX = 1 << 19;
  localparam int EXPECT_WORDS = 32768;
  localparam int EXPECT_MAX = 4096;
  localparam int AXI_QUEUE = 1024;
  localparam int TMR_MOD = 1036800;
  localparam int PREEMPT_LIMIT = 300;
  localparam int LANES = 24;
  localparam int STEP1_CYCLES = (5120 + LANES - 1) / LANES * 256;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic [19:0] tmr_time = '0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [63:0] job_data = '0;
  logic job_last = 1'b0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic [2:0] cfg_awprot = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic [2:0] cfg_arprot = '0;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  srch dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .tmr_time(tmr_time),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .job_last(job_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awprot(cfg_awprot),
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
    .cfg_arprot(cfg_arprot),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string test_name;
  string case_root;
  string case_dir;
  real period_ns = 8.68;
  logic [191:0] time_mem [0:TIME_MAX-1];
  logic [191:0] ctrl_mem [0:CTRL_MAX-1];
  logic [15:0] sample_mem [0:SAMPLE_MAX-1];
  logic [63:0] expect_mem [0:EXPECT_WORDS-1];

  int expect_first [0:EXPECT_MAX-1];
  int expect_length [0:EXPECT_MAX-1];
  bit expect_optional [0:EXPECT_MAX-1];
  int expect_seq [0:EXPECT_MAX-1];
  bit expect_seen [0:EXPECT_MAX-1];
  int expect_count;
  int watchdog_cycles;
  int sample_period;

  int errors = 0;
  int cycle = 0;
  bit cfg_edge_next = 1'b1;

  function automatic void fail(string text);
    errors++;
    $display("[%0d] ERROR %s", cycle, text);
  endfunction

  // clocks: clk_cfg rises with every second clk_core edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = cfg_edge_next;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // load the case
  initial begin
    int n;
    int word;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_dir = {case_root, "/", test_name, "/"};
    for (n = 0; n < TIME_MAX; n++) time_mem[n] = '0;
    for (n = 0; n < CTRL_MAX; n++) ctrl_mem[n] = '0;
    for (n = 0; n < EXPECT_WORDS; n++) expect_mem[n] = '0;
    $readmemh({case_dir, "time.hex"}, time_mem);
    $readmemh({case_dir, "ctrl.hex"}, ctrl_mem);
    $readmemh({case_dir, "samples.hex"}, sample_mem);
    $readmemh({case_dir, "reports.hex"}, expect_mem);
    if (time_mem[0][159:152] != EV_TIMER) begin
      $display("BENCH FAIL case %s: time.hex missing or without a timer record", test_name);
      $finish;
    end
    watchdog_cycles = 0;
    sample_period = 0;
    for (n = 0; n < TIME_MAX; n++) begin
      if (time_mem[n][159:152] == 0) begin
        watchdog_cycles = int'(time_mem[n][127:64]);
        sample_period = int'(time_mem[n][31:0]);
        break;
      end
    end
    if (watchdog_cycles == 0) begin
      $display("BENCH FAIL case %s: time.hex has no end record", test_name);
      $finish;
    end
    if (sample_period < 0 || sample_period > SAMPLE_MAX) begin
      $display("BENCH FAIL case %s: samples repeat every %0d, beyond the sample memory", test_name, sample_period);
      $finish;
    end
    expect_count = 0;
    word = 0;
    while (expect_mem[word] != 0 && expect_count < EXPECT_MAX) begin
      expect_first[expect_count] = word + 1;
      expect_length[expect_count] = int'(expect_mem[word][7:0]);
      expect_optional[expect_count] = expect_mem[word][8];
      expect_seq[expect_count] = int'(expect_mem[word][31:16]);
      expect_seen[expect_count] = 1'b0;
      word += 1 + expect_length[expect_count];
      expect_count++;
    end
    $display("[0] case %s: %0d expected reports, watchdog at %0d cycles, clk_core %.3f ns",
             case_dir, expect_count, watchdog_cycles, period_ns);
  end

  // timeline
  int time_ptr = 0;
  int tmr_start = 0;
  int tmr_step = 30;
  int smp_interval = 0;
  int smp_next = 0;
  int smp_left = 0;
  int smp_index = 0;
  int ready_mode = 1;
  int ready_prob = 0;
  logic [15:0] ready_lfsr = 16'hACE1;
  logic [15:0] junk_lfsr = 16'h1D0F;
  logic [15:0] axi_lfsr = 16'hB400;

  // core reset bookkeeping for the checks
  int core_fall = -1000;
  int core_rise = -1000;
  int cfg_fall = -1000;
  int cfg_rise = -1000;
  int core_low_cycles = 0;
  int cfg_low_cycles = 0;
  longint samples_taken = 0;

  task automatic run_timeline();
    logic [191:0] r;
    int kind;
    while (time_ptr < TIME_MAX) begin
      r = time_mem[time_ptr];
      kind = int'(r[159:152]);
      if (kind == 0 || int'(r[191:160]) > cycle)
        break;
      case (kind)
        EV_TIMER: begin
          tmr_start = int'(r[83:64]);
          tmr_step = int'(r[143:128]);
        end
        EV_SAMPLES: begin
          smp_interval = int'(r[143:128]);
          smp_next = cycle;
          smp_left = int'(r[31:0]);
          if (smp_left == 0)
            smp_left = -1;
        end
        EV_RPT_READY: begin
          ready_mode = int'(r[143:128]);
          ready_prob = int'(r[71:64]);
        end
        EV_RESET_CORE: begin
          rst_core_n = r[128];
          if (r[128]) core_rise = cycle;
          else core_fall = cycle;
          $display("[%0d] rst_core_n %0d", cycle, r[128]);
        end
        EV_RESET_CFG: begin
          rst_cfg_n = r[128];
          if (r[128]) cfg_rise = cycle;
          else cfg_fall = cycle;
          $display("[%0d] rst_cfg_n %0d", cycle, r[128]);
        end
        EV_NOTE: $display("[%0d] timeline mark %0d", cycle, r[143:128]);
        default: fail($sformatf("unknown timeline record %0d", kind));
      endcase
      time_ptr++;
    end
  endtask

  task automatic drive_inputs();
    int value;
    value = (tmr_start + cycle / tmr_step) % TMR_MOD;
    tmr_time = value[19:0];
    if (smp_interval != 0 && smp_left != 0 && cycle == smp_next) begin
      smp_valid = 1'b1;
      {smp_q, smp_i} = sample_mem[sample_period != 0 ? smp_index % sample_period : smp_index];
      smp_index++;
      smp_next = cycle + smp_interval;
      if (smp_left > 0)
        smp_left--;
      if (rst_core_n && core_low_cycles == 0 && cycle - core_rise > 4)
        samples_taken++;
    end else begin
      smp_valid = 1'b0;
      {smp_q, smp_i} = junk_lfsr;
    end
    case (ready_mode)
      0: rpt_ready = 1'b0;
      1: rpt_ready = 1'b1;
      default: rpt_ready = ready_lfsr[7:0] < ready_prob[7:0];
    endcase
  endtask

  function automatic logic [15:0] lfsr_step(logic [15:0] s);
    return {s[0] ^ s[2] ^ s[3] ^ s[5], s[15:1]};
  endfunction

  // job port
  logic [63:0] job_fifo [0:1023];
  bit job_fifo_last [0:1023];
  int job_head = 0;
  int job_tail = 0;
  int descriptors_sent = 0;

  task automatic drive_job_port();
    if (job_head != job_tail) begin
      job_valid = 1'b1;
      job_data = job_fifo[job_head % 1024];
      job_last = job_fifo_last[job_head % 1024];
      if (job_ready === 1'b1) begin
        job_head++;
        if (job_last)
          descriptors_sent++;
      end
    end else begin
      job_valid = 1'b0;
      job_data = {junk_lfsr, junk_lfsr, junk_lfsr, junk_lfsr};
      job_last = junk_lfsr[3];
    end
  endtask

  // report port
  logic [63:0] rx_words [0:31];
  int rx_length = 0;
  int reports_received = 0;
  int last_seq = 0;
  int received_count [0:4095];

  function automatic int expect_word_match(int n);
    int k;
    if (expect_length[n] != rx_length) return 0;
    for (k = 0; k < rx_length; k++)
      if (expect_mem[expect_first[n] + k] !== rx_words[k]) return 0;
    return 1;
  endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "DONE";
      1: return "OVERRUN";
      2: return "OVERLAP";
      3: return "QUEUE_FULL";
      4: return "BAD";
      5: return "MISSED";
      6: return "DROPPED";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  task automatic report_complete();
    logic [63:0] header;
    int n;
    int found;
    int first_key;
    int k;
    header = rx_words[0];
    reports_received++;
    received_count[{header[15:12], header[7:0]}]++;
    if (int'(header[20:16]) != rx_length - 1)
      fail($sformatf("report of job %0d: entries field %0d but %0d entry beats", header[7:0], header[20:16], rx_length - 1));
    if (header[31:21] != 0 || header[63:48] != 0)
      fail($sformatf("report of job %0d: reserved header bits set: %016h", header[7:0], header));
    found = -1;
    first_key = -1;
    for (n = 0; n < expect_count; n++) begin
      if (expect_seen[n]) continue;
      if (expect_mem[expect_first[n]][7:0] != header[7:0] || expect_mem[expect_first[n]][15:12] != header[15:12])
        continue;
      if (first_key < 0) first_key = n;
      if (expect_word_match(n)) begin
        found = n;
        break;
      end
    end
    if (found >= 0) begin
      expect_seen[found] = 1'b1;
      if (expect_seq[found] != 0) begin
        if (expect_seq[found] < last_seq)
          fail($sformatf("report of job %0d %s out of order (%0d after %0d)", header[7:0],
                         status_name(int'(header[15:12])), expect_seq[found], last_seq));
        last_seq = expect_seq[found];
      end
      $display("[%0d] report %0d: job %0d %s, %0d entries%s%s", cycle, reports_received, header[7:0],
               status_name(int'(header[15:12])), rx_length - 1,
               rx_length > 1 ? $sformatf(", peak %0d at %0d", rx_words[1][23:0], rx_words[1][44:32]) : "",
               header[15:12] == 6 ? $sformatf(", count %0d", header[47:32]) : "");
    end else if (first_key >= 0) begin
      fail($sformatf("report of job %0d %s differs from the model", header[7:0], status_name(int'(header[15:12]))));
      for (k = 0; k < rx_length || k < expect_length[first_key]; k++) begin
        if (k >= rx_length || k >= expect_length[first_key] || expect_mem[expect_first[first_key] + k] !== rx_words[k]) begin
          $display("    first difference at beat %0d: expected %016h, got %016h", k,
                   k < expect_length[first_key] ? expect_mem[expect_first[first_key] + k] : 64'h0,
                   k < rx_length ? rx_words[k] : 64'h0);
          break;
        end
      end
      expect_seen[first_key] = 1'b1;
    end else begin
      fail($sformatf("unexpected report: job %0d %s, header %016h", header[7:0], status_name(int'(header[15:12])), header));
    end
  endtask

  // Outputs are judged only once the first core reset has taken effect,
  // because the flops start in any state and the reset acts after its
  // synchronizer.
  bit core_reset_acted = 0;

  task automatic watch_report_port();
    if (core_low_cycles >= 4)
      core_reset_acted = 1;
    if (core_reset_acted && rpt_valid === 1'b1 && rpt_ready) begin
      if (rx_length >= 17) begin
        fail("report longer than 17 beats");
        rx_length = 0;
      end
      rx_words[rx_length] = rpt_data;
      rx_length++;
      if (rpt_last) begin
        report_complete();
        rx_length = 0;
      end
    end
  endtask

  // configuration master
  int axq_kind [0:AXI_QUEUE-1];
  int axq_addr [0:AXI_QUEUE-1];
  logic [63:0] axq_arg [0:AXI_QUEUE-1];
  logic [63:0] axq_arg2 [0:AXI_QUEUE-1];
  int axq_head = 0;
  int axq_tail = 0;

  // write engine
  bit wr_busy = 0;
  bit wr_aw_done = 0;
  bit wr_w_done = 0;
  bit wr_aw_shown = 0;
  bit wr_w_shown = 0;
  int wr_aw_wait = 0;
  int wr_w_wait = 0;
  int wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strobe;
  logic [63:0] wr_arg2;
  int wr_class;
  int wr_latency;
  int wr_fall_seen;
  bit wr_due = 0;
  int wr_shown_at;
  int wr_taken_at;

  // write waiting for its due cycle
  bit due_pending = 0;
  bit due_missed = 0;
  int due_cycle;
  int due_addr;
  logic [63:0] due_arg;
  logic [63:0] due_arg2;

  // read engine
  bit rd_busy = 0;
  bit rd_ar_done = 0;
  int rd_addr;
  logic [63:0] rd_arg;
  logic [63:0] rd_arg2;
  int rd_class;
  longint rd_samples_at_ar;
  int rd_fall_seen;

  // shadow of the writable words: state 0 unknown, 1 known, 2 one of two values
  logic [31:0] table_value [0:255];
  logic [31:0] table_other [0:255];
  int table_state [0:255];
  logic [31:0] ctrl_value = '0;
  logic [31:0] ctrl_other = '0;
  int ctrl_state = 1;
  int axi_done_count = 0;
  int preempt_max = -1;
  int irq_wrong_cycles = 0;
  int rpt_valid_cfg_cycles = 0;
  int irq_stuck_cycles = 0;

  // access class from the core reset's state: 0 normal, 1 SLVERR or OKAY, 2 SLVERR
  function automatic int core_class();
    if (!rst_core_n)
      return cycle - core_fall >= 12 ? 2 : 1;
    if (cycle - core_rise <= 8)
      return 1;
    return 0;
  endfunction

  function automatic bit is_core_word(int addr);
    return addr == 12'h008 || (addr >= 12'h400 && addr <= 12'h7FC);
  endfunction

  task automatic shadow_write(int addr, logic [31:0] data, logic [3:0] strobe, int mode);
    logic [31:0] mask;
    logic [31:0] value;
    int word;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (addr == 12'h008) begin
      value = (ctrl_value & ~mask) | (data & mask);
      value = value & 32'h1;
      if (mode == 1) begin
        ctrl_value = value;
        ctrl_state = 1;
      end else if (ctrl_state == 1 && ctrl_value != value) begin
        ctrl_other = value;
        ctrl_state = 2;
      end
    end else if (addr >= 12'h400 && addr <= 12'h7FC) begin
      word = (addr - 12'h400) / 4;
      value = (table_value[word] & ~mask) | (data & mask);
      if (mode == 1 && (table_state[word] == 1 || strobe == 4'hF)) begin
        table_value[word] = value;
        table_state[word] = 1;
      end else if (mode == 1) begin
        table_state[word] = 0;
      end else if (table_state[word] == 1 && table_value[word] != value) begin
        table_other[word] = value;
        table_state[word] = 2;
      end else if (table_state[word] != 1) begin
        table_state[word] = 0;
      end
    end
  endtask

  task automatic check_response(string what, int addr, logic [1:0] resp, logic [63:0] arg2, int access_class, int fall_seen);
    logic [1:0] expected;
    expected = arg2[1:0];
    // A reset edge can only turn OKAY into SLVERR, so an expected SLVERR is required at every time.
    if (expected == SLVERR) begin
      if (resp != SLVERR)
        fail($sformatf("%s 0x%03h: response %0d, expected SLVERR at every time", what, addr, resp));
    end else if (access_class == 2 && is_core_word(addr) || access_class == 2 && addr < 12'h020) begin
      if (resp != SLVERR)
        fail($sformatf("%s 0x%03h accepted while the core is in reset: response %0d, not SLVERR", what, addr, resp));
    end else if (access_class == 1 || fall_seen || arg2[2]) begin
      if (resp != OKAY && resp != SLVERR)
        fail($sformatf("%s 0x%03h: response %0d", what, addr, resp));
    end else if (resp != expected) begin
      fail($sformatf("%s 0x%03h: response %0d, expected %0d", what, addr, resp, expected));
    end
  endtask

  task automatic axi_dispatch();
    int kind;
    if (!rst_cfg_n)
      return;

    // A write with a due cycle holds back the queue, and both engines must be idle when it falls due.
    if (due_pending) begin
      if (cycle < due_cycle)
        return;
      if (wr_busy || rd_busy) begin
        if (!due_missed)
          fail($sformatf("write 0x%03h due at cycle %0d: an access is still in progress", due_addr, due_cycle));
        due_missed = 1;
        return;
      end
      start_write(due_addr, due_arg, due_arg2);
      wr_due = 1;
      due_pending = 0;
      return;
    end

    if (axq_head == axq_tail || wr_busy || rd_busy)
      return;
    kind = axq_kind[axq_head % AXI_QUEUE];
    if (kind == EV_AXI_WRITE) begin
      start_write(axq_addr[axq_head % AXI_QUEUE], axq_arg[axq_head % AXI_QUEUE], axq_arg2[axq_head % AXI_QUEUE]);
      axq_head++;
      if (wr_arg2[12] && axq_head != axq_tail && axq_kind[axq_head % AXI_QUEUE] == EV_AXI_READ)
        start_read();
    end else begin
      start_read();
    end
  endtask

  task automatic start_write(int addr, logic [63:0] arg, logic [63:0] arg2);
    wr_busy = 1;
    wr_aw_done = 0;
    wr_w_done = 0;
    wr_aw_shown = 0;
    wr_w_shown = 0;
    wr_addr = addr;
    wr_data = arg[31:0];
    wr_strobe = arg[35:32];
    wr_arg2 = arg2;
    wr_aw_wait = int'(wr_arg2[7:4]);
    wr_w_wait = int'(wr_arg2[11:8]);
    wr_latency = 0;
    wr_fall_seen = 0;
    wr_due = 0;
    wr_shown_at = -1;
    wr_taken_at = -1;
  endtask

  function automatic string due_timing();
    return $sformatf("due at %0d, presented at %0d, address taken at %0d; rst_core_n fell %0d, rose %0d; rst_cfg_n fell %0d, rose %0d",
                     int'(wr_arg2[63:32]), wr_shown_at, wr_taken_at, core_fall, core_rise, cfg_fall, cfg_rise);
  endfunction

  task automatic start_read();
    rd_busy = 1;
    rd_ar_done = 0;
    rd_addr = axq_addr[axq_head % AXI_QUEUE];
    rd_arg = axq_arg[axq_head % AXI_QUEUE];
    rd_arg2 = axq_arg2[axq_head % AXI_QUEUE];
    rd_fall_seen = 0;
    axq_head++;
  endtask

  task automatic finish_read(logic [31:0] data, logic [1:0] resp);
    int mode;
    int word;
    logic [31:0] mask;
    mode = int'(rd_arg2[23:16]);
    check_response("read", rd_addr, resp, rd_arg2, rd_class, rd_fall_seen);
    if (resp == SLVERR) begin
      if (data != 0)
        fail($sformatf("read 0x%03h: SLVERR with data %08h", rd_addr, data));
      if (mode == READ_FIGURE_STEP1 || mode == READ_FIGURE_PREEMPT)
        fail("figure register read failed");
      return;
    end
    mask = rd_arg[63:32];
    case (mode)
      READ_VALUE: begin
        if ((data & mask) != (rd_arg[31:0] & mask))
          fail($sformatf("read 0x%03h: %08h, expected %08h under mask %08h", rd_addr, data, rd_arg[31:0], mask));
      end
      READ_SHADOW: begin
        if (rd_addr == 12'h008) begin
          if (ctrl_state == 1 && data != ctrl_value)
            fail($sformatf("CTRL reads %08h, last completed write left %08h", data, ctrl_value));
          else if (ctrl_state == 2 && data != ctrl_value && data != ctrl_other)
            fail($sformatf("CTRL reads %08h, neither %08h nor %08h", data, ctrl_value, ctrl_other));
          ctrl_value = data;
          ctrl_state = 1;
        end else begin
          word = (rd_addr - 12'h400) / 4;
          if (table_state[word] == 1 && data != table_value[word])
            fail($sformatf("TABLE word %0d reads %08h, last completed write left %08h", word, data, table_value[word]));
          else if (table_state[word] == 2 && data != table_value[word] && data != table_other[word])
            fail($sformatf("TABLE word %0d reads %08h, neither %08h nor %08h", word, data, table_value[word], table_other[word]));
          table_value[word] = data;
          table_state[word] = 1;
        end
      end
      READ_SAMPLES: begin
        if (longint'(data[23:0]) + 1 < rd_samples_at_ar || longint'(data[23:0]) > samples_taken)
          fail($sformatf("SAMPLES reads %0d, the bench drove %0d to %0d", data[23:0], rd_samples_at_ar, samples_taken));
      end
      READ_FIGURE_STEP1: begin
        $display("FIGURE step1_cycles %0d", data[23:0]);
        if (data[23:0] != STEP1_CYCLES)
          fail($sformatf("PASS_CYCLES %0d after the step-1 pass, expected %0d", data[23:0], STEP1_CYCLES));
      end
      READ_RANGE: begin
        $display("[%0d] read 0x%03h = %0d", cycle, rd_addr, data);
        if (data < rd_arg[31:0] || data > rd_arg[63:32])
          fail($sformatf("read 0x%03h: %0d, expected %0d to %0d", rd_addr, data, rd_arg[31:0], rd_arg[63:32]));
      end
      READ_FIGURE_PREEMPT: begin
        $display("[%0d] preempt_cycles read %0d", cycle, data[15:0]);
        if (int'(data[15:0]) > preempt_max)
          preempt_max = int'(data[15:0]);
        if (data[15:0] > PREEMPT_LIMIT || data[15:0] == 0)
          fail($sformatf("PREEMPT_CYCLES %0d outside 1 to %0d", data[15:0], PREEMPT_LIMIT));
      end
      default: $display("[%0d] read 0x%03h = %08h", cycle, rd_addr, data);
    endcase
  endtask

  task automatic drive_cfg();
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    logic [1:0] random_ready;

    // configuration reset
    // A write whose address and data were both taken may have reached the core, which performs it.
    // One that missed either handshake never transferred, so its word must keep its old value.
    if (!rst_cfg_n) begin
      if (wr_busy) begin
        $display("[%0d] write 0x%03h abandoned by the configuration reset%s", cycle, wr_addr,
                 wr_due ? {", ", due_timing()} : "");
        if (wr_aw_done && wr_w_done)
          shadow_write(wr_addr, wr_data, wr_strobe, 2);
      end
      if (rd_busy)
        $display("[%0d] read 0x%03h abandoned by the configuration reset", cycle, rd_addr);
      wr_busy = 0;
      rd_busy = 0;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_arvalid = 1'b0;
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
      return;
    end

    axi_dispatch();
    random_ready = axi_lfsr[1:0];

    // write channels
    if (wr_busy) begin
      if (!rst_core_n && core_fall > 0)
        wr_fall_seen |= (cycle - core_fall) < 4;
      if (!wr_aw_done) begin
        if (wr_aw_wait > 0) begin
          wr_aw_wait--;
          cfg_awvalid = 1'b0;
        end else begin
          cfg_awvalid = 1'b1;
          cfg_awaddr = wr_addr[11:0];
          if (!wr_aw_shown)
            wr_shown_at = cycle;
          wr_aw_shown = 1;
        end
      end else
        cfg_awvalid = 1'b0;
      if (!wr_w_done) begin
        if (wr_w_wait > 0) begin
          wr_w_wait--;
          cfg_wvalid = 1'b0;
        end else begin
          cfg_wvalid = 1'b1;
          cfg_wdata = wr_data;
          cfg_wstrb = wr_strobe;
          wr_w_shown = 1;
        end
      end else
        cfg_wvalid = 1'b0;
      cfg_bready = wr_aw_done && wr_w_done && (axi_lfsr[4] || random_ready != 0);
      aw_hs = cfg_awvalid && cfg_awready === 1'b1;
      w_hs = cfg_wvalid && cfg_wready === 1'b1;
      b_hs = cfg_bready && cfg_bvalid === 1'b1;
      if (cfg_bvalid === 1'b1 && !(wr_aw_done && wr_w_done))
        fail("write response before the address and data were taken");
      if (aw_hs) begin
        wr_aw_done = 1;
        wr_class = core_class();
        wr_taken_at = cycle;
      end
      if (w_hs)
        wr_w_done = 1;
      if (wr_aw_done && wr_w_done && cfg_bvalid !== 1'b1)
        wr_latency++;
      if (b_hs) begin
        if (wr_due)
          $display("[%0d] write 0x%03h response %0d, %s", cycle, wr_addr, cfg_bresp, due_timing());
        check_response("write", wr_addr, cfg_bresp, wr_arg2, wr_class, wr_fall_seen);
        if (wr_arg2[31:24] != 0 && wr_latency > int'(wr_arg2[31:24]))
          fail($sformatf("write 0x%03h took %0d clk_cfg cycles, limit %0d", wr_addr, wr_latency, wr_arg2[31:24]));
        // A write in progress when the core reset fell may have been performed.
        if (cfg_bresp == OKAY)
          shadow_write(wr_addr, wr_data, wr_strobe, 1);
        else if (wr_fall_seen)
          shadow_write(wr_addr, wr_data, wr_strobe, 0);
        else if (wr_arg2[2])
          $display("[%0d] write 0x%03h completes with SLVERR", cycle, wr_addr);
        wr_busy = 0;
        axi_done_count++;
      end
    end else begin
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = axi_lfsr[7];
      if (cfg_bvalid === 1'b1)
        fail("write response with no write in progress");
    end

    // read channels
    if (rd_busy) begin
      if (!rst_core_n && core_fall > 0)
        rd_fall_seen |= (cycle - core_fall) < 4;
      cfg_arvalid = !rd_ar_done;
      cfg_araddr = rd_addr[11:0];
      cfg_rready = rd_ar_done && (axi_lfsr[5] || random_ready != 0);
      ar_hs = cfg_arvalid && cfg_arready === 1'b1;
      r_hs = cfg_rready && cfg_rvalid === 1'b1;
      if (cfg_rvalid === 1'b1 && !rd_ar_done)
        fail("read data before the address was taken");
      if (ar_hs) begin
        rd_ar_done = 1;
        rd_class = core_class();
        rd_samples_at_ar = samples_taken;
      end
      if (r_hs) begin
        finish_read(cfg_rdata, cfg_rresp);
        rd_busy = 0;
        axi_done_count++;
      end
    end else begin
      cfg_arvalid = 1'b0;
      cfg_rready = axi_lfsr[6];
      if (cfg_rvalid === 1'b1)
        fail("read data with no read in progress");
    end

    // interrupt follows CTRL.IRQ_EN and the queue within four cycles
    if (rpt_valid === 1'b1 && !rpt_ready && rst_core_n)
      rpt_valid_cfg_cycles++;
    else
      rpt_valid_cfg_cycles = 0;
    if (ctrl_state == 1 && ctrl_value[0] && rpt_valid_cfg_cycles > 5 && cfg_irq !== 1'b1 && rst_cfg_n && cycle - cfg_rise > 12)
      irq_wrong_cycles++;
    else if (ctrl_state == 1 && !ctrl_value[0] && !wr_busy && cfg_irq === 1'b1 && cycle - cfg_rise > 12)
      irq_wrong_cycles++;
    else
      irq_wrong_cycles = 0;
    if (irq_wrong_cycles == 6)
      fail($sformatf("cfg_irq %0d while IRQ_EN is %0d and rpt_valid %0d", cfg_irq, ctrl_value[0], rpt_valid));
    if (cfg_irq === 1'b1 && rpt_valid !== 1'b1)
      irq_stuck_cycles++;
    else
      irq_stuck_cycles = 0;
    if (irq_stuck_cycles == 40)
      fail("cfg_irq high for 40 clk_cfg cycles with no report on the port");
  endtask

  // control stream
  int ctrl_ptr = 0;
  int ctrl_last = 0;
  bit ctrl_done = 0;
  int end_cycle = -1;
  bit finished = 0;

  task automatic run_control();
    logic [191:0] r;
    int kind;
    int target;
    int key;
    while (!ctrl_done && ctrl_ptr < CTRL_MAX) begin
      r = ctrl_mem[ctrl_ptr];
      kind = int'(r[159:152]);
      target = r[144] ? ctrl_last + int'(r[191:160]) : int'(r[191:160]);
      if (cycle < target)
        break;
      case (kind)
        EV_JOB: begin
          job_fifo[job_tail % 1024] = r[127:64];
          job_fifo_last[job_tail % 1024] = r[145];
          job_tail++;
        end
        EV_AXI_WRITE, EV_AXI_READ: begin
          if (kind == EV_AXI_WRITE && r[63:32] != 0) begin
            if (due_pending)
              fail($sformatf("write 0x%03h due at cycle %0d is still waiting", due_addr, due_cycle));
            if (cycle > int'(r[63:32]))
              fail($sformatf("write 0x%03h due at cycle %0d reached only at %0d", r[139:128], r[63:32], cycle));
            due_pending = 1;
            due_missed = 0;
            due_cycle = int'(r[63:32]);
            due_addr = int'(r[139:128]);
            due_arg = r[127:64];
            due_arg2 = r[63:0];
          end else begin
            axq_kind[axq_tail % AXI_QUEUE] = kind;
            axq_addr[axq_tail % AXI_QUEUE] = int'(r[139:128]);
            axq_arg[axq_tail % AXI_QUEUE] = r[127:64];
            axq_arg2[axq_tail % AXI_QUEUE] = r[63:0];
            axq_tail++;
          end
        end
        EV_AXI_SYNC: begin
          if (axq_head != axq_tail || wr_busy || rd_busy || due_pending)
            break;
        end
        EV_WAIT_REPORT: begin
          key = int'(r[67:64]) * 256 + int'(r[135:128]);
          if (received_count[key] < (r[31:0] == 0 ? 1 : int'(r[31:0])))
            break;
          $display("[%0d] report of job %0d %s seen, stream goes on", cycle, r[135:128], status_name(int'(r[67:64])));
        end
        EV_NOTE: $display("[%0d] step %0d", cycle, r[143:128]);
        EV_WAIT: ;
        EV_END: begin
          end_cycle = cycle + int'(r[95:64]);
          ctrl_done = 1;
          $display("[%0d] stimulus complete, draining until cycle %0d", cycle, end_cycle);
        end
        default: fail($sformatf("unknown control record %0d", kind));
      endcase
      ctrl_last = cycle;
      ctrl_ptr++;
    end
  endtask

  // end of run
  task automatic finish_run(string why);
    int n;
    int missing;
    missing = 0;
    for (n = 0; n < expect_count; n++) begin
      if (!expect_seen[n] && !expect_optional[n]) begin
        missing++;
        if (missing <= 8)
          $display("[%0d] ERROR expected report never arrived: job %0d %s, %0d beats", cycle,
                   expect_mem[expect_first[n]][7:0], status_name(int'(expect_mem[expect_first[n]][15:12])), expect_length[n]);
      end
    end
    errors += missing;
    if (rx_length != 0)
      fail($sformatf("report cut off after %0d beats", rx_length));
    if (job_head != job_tail)
      fail($sformatf("%0d descriptor beats never taken", job_tail - job_head));
    if (axq_head != axq_tail || wr_busy || rd_busy || due_pending)
      fail("configuration accesses left unfinished");
    $display("[%0d] %s: %0d reports, %0d descriptors, %0d configuration accesses, %0d samples, %0d errors",
             cycle, why, reports_received, descriptors_sent, axi_done_count, smp_index, errors);
    if (preempt_max >= 0)
      $display("FIGURE preempt_cycles %0d", preempt_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1;
    $finish;
  endtask

  // main loop
  initial begin
    int n;
    for (n = 0; n < 4096; n++) received_count[n] = 0;
    for (n = 0; n < 256; n++) begin
      table_state[n] = 0;
      table_value[n] = '0;
      table_other[n] = '0;
    end
  end

  always @(negedge clk_core) begin
    if (!finished) begin
      run_timeline();
      if (!rst_core_n) begin
        core_low_cycles++;
        if (rx_length != 0) begin
          $display("[%0d] report cut off by the core reset after %0d beats", cycle, rx_length);
          rx_length = 0;
        end
        if (core_low_cycles == 1) begin
          ctrl_value = '0;
          ctrl_state = 1;
          samples_taken = 0;
        end
      end else
        core_low_cycles = 0;
      if (!rst_cfg_n) cfg_low_cycles++;
      else cfg_low_cycles = 0;
      drive_inputs();
      watch_report_port();
      run_control();
      drive_job_port();
      check_ports();
      if (cfg_edge_next)
        drive_cfg();
      ready_lfsr = lfsr_step(ready_lfsr);
      junk_lfsr = lfsr_step(lfsr_step(junk_lfsr));
      if (cfg_edge_next)
        axi_lfsr = lfsr_step(axi_lfsr);
      if (errors >= 20)
        finish_run("stopped after 20 errors");
      else if (end_cycle >= 0 && cycle >= end_cycle)
        finish_run("end of case");
      else if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: case still running at cycle %0d (control record %0d)", cycle, ctrl_ptr));
        finish_run("watchdog");
      end
      cycle++;
      cfg_edge_next = !cfg_edge_next;
    end
  end

  // port checks
  logic [63:0] last_rpt_data;
  bit last_rpt_last;
  bit rpt_held = 0;
  bit last_bvalid_held = 0;
  logic [1:0] last_bresp;
  bit last_rvalid_held = 0;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  task automatic check_ports();
    if (core_low_cycles >= 4) begin
      if (job_ready !== 1'b0)
        fail("job_ready high during the core reset");
      if (rpt_valid !== 1'b0)
        fail("rpt_valid high during the core reset");
    end
    if (rpt_held && rst_core_n && core_low_cycles == 0) begin
      if (rpt_valid !== 1'b1)
        fail("rpt_valid dropped before rpt_ready took the beat");
      else if (rpt_data !== last_rpt_data || rpt_last !== last_rpt_last)
        fail("rpt_data or rpt_last changed while waiting for rpt_ready");
    end
    rpt_held = rpt_valid === 1'b1 && !rpt_ready && rst_core_n;
    last_rpt_data = rpt_data;
    last_rpt_last = rpt_last;
  endtask

  // configuration port checks on clk_cfg edges
  always @(posedge clk_cfg) begin
    if (!finished) begin
      if (cfg_low_cycles >= 8) begin
        if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0)
          fail("AXI ready high during the configuration reset");
        if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)
          fail("AXI response valid during the configuration reset");
        if (cfg_irq !== 1'b0)
          fail("cfg_irq high during the configuration reset");
      end
      if (rst_cfg_n && cfg_low_cycles == 0) begin
        if (last_bvalid_held && (cfg_bvalid !== 1'b1 || cfg_bresp !== last_bresp))
          fail("write response changed before cfg_bready");
        if (last_rvalid_held && (cfg_rvalid !== 1'b1 || cfg_rdata !== last_rdata || cfg_rresp !== last_rresp))
          fail("read response changed before cfg_rready");
      end
      last_bvalid_held = cfg_bvalid === 1'b1 && !cfg_bready && rst_cfg_n;
      last_bresp = cfg_bresp;
      last_rvalid_held = cfg_rvalid === 1'b1 && !cfg_rready && rst_cfg_n;
      last_rdata = cfg_rdata;
      last_rresp = cfg_rresp;
    end
  end

  // protocol properties
  property held_until_ready(logic valid, logic ready, logic [64:0] payload);
    @(posedge clk_core) disable iff (!rst_core_n)
      valid && !ready |=> valid && $stable(payload);
  endproperty

  report_held: assert property (held_until_ready(rpt_valid, rpt_ready, {rpt_last, rpt_data}))
    else fail("assertion: report beat not held until rpt_ready");

  report_quiet_in_reset: assert property (@(posedge clk_core) core_low_cycles >= 4 |-> !rpt_valid && !job_ready)
    else fail("assertion: report or job port active during the core reset");

  write_response_held: assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n)
      cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp))
    else fail("assertion: write response not held until cfg_bready");

  read_response_held: assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n)
      cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable({cfg_rresp, cfg_rdata}))
    else fail("assertion: read response not held until cfg_rready");

  config_quiet_in_reset: assert property (@(posedge clk_cfg) cfg_low_cycles >= 8 |->
      !cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid && !cfg_irq)
    else fail("assertion: configuration port active during its reset");

endmodule
