--- a/rtl/srch_cfg.sv	2026-12-24 02:39:12.026190332 +0000
+++ b/rtl/srch_cfg.sv	2026-12-24 02:39:51.870669889 +0000
@@ -79,6 +79,7 @@
   logic        irq_enable;
   logic        irq_core;
   logic        accept;
+  logic        ro_write;
   logic [31:0] register_value;
 
   // see the core reset from the configuration side
@@ -100,6 +101,10 @@
   // configuration reset.
   assign core_idle = (ack_toggle == req_toggle) && !core_busy;
 
+  // refuse writes to read-only registers
+  // A request that reaches WAIT is mapped, so req_word[8] low means a register word.
+  assign ro_write = req_write && !req_word[8] && (req_word[2:0] != 3'd2);
+
   always_ff @(posedge clk_cfg) begin
     if (!rst_cfg_n) begin
       state <= IDLE;
@@ -160,7 +165,7 @@
             state <= RESPOND;
             req_live <= 1'b0;
             cfg_bvalid <= req_write;
-            cfg_bresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
+            cfg_bresp <= (rsp_error || ro_write) ? RESP_SLVERR : RESP_OKAY;
             cfg_rvalid <= !req_write;
             cfg_rresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
             cfg_rdata <= rsp_rdata;
@@ -240,7 +245,7 @@
   always_comb begin
     case (acc_addr[2:0])
       3'd0: register_value = ID_VALUE;
-      3'd1: register_value = {16'b0, 4'(GAP_DEPTH), 4'(NORMAL_DEPTH), 8'(LANES)};
+      3'd1: register_value = {12'b0, 4'(METAL_REVISION), 4'(GAP_DEPTH), 4'(NORMAL_DEPTH), 8'(LANES)};
       3'd2: register_value = {31'b0, irq_enable};
       3'd3: register_value = {7'b0, q_words, 6'b0, status_saved, status_running, 2'b0,
                               status_gap_free, 1'b0, status_normal_free};
--- a/rtl/srch_pkg.sv	2026-12-24 02:39:12.026153767 +0000
+++ b/rtl/srch_pkg.sv	2026-12-24 02:39:51.870563279 +0000
@@ -60,5 +60,6 @@
 
   // register map
   localparam logic [31:0] ID_VALUE = 32'h5352_4348;
+  localparam int METAL_REVISION = 1;
 
 endpackage
--- a/model/srch_model.py
+++ b/model/srch_model.py
@@ -28,6 +28,8 @@
 ENERGY_MAX = 65_535
 HYPOTHESIS_MAX = (1 << 24) - 1
 ID_VALUE = 0x53524348
+METAL_REVISION = 1
+CONFIG_VALUE = LANES | (NORMAL_DEPTH << 8) | (GAP_DEPTH << 12) | (METAL_REVISION << 16)
 
 PSC, SSC, SCR, SYNCDL, MIDAMBLE = range(5)
 DONE, OVERRUN, OVERLAP, QUEUE_FULL, BAD, MISSED, DROPPED = range(7)
@@ -70,12 +72,34 @@
 REG_PASS_CYCLES = 0x018
 REG_PREEMPT_CYCLES = 0x01C
 REG_TABLE = 0x400
+READ_ONLY = (REG_ID, REG_CONFIG, REG_STATUS, REG_DROPPED, REG_SAMPLES, REG_PASS_CYCLES, REG_PREEMPT_CYCLES)
+
+OKAY = 0
+SLVERR = 2
 
 
 def bits(value, msb, lsb):
     return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)
 
 
+# registers
+
+def mapped(addr):
+    addr &= 0xFFF
+    return addr < 0x020 or REG_TABLE <= addr < 0x800
+
+
+def response(addr, write):
+    """AXI4-Lite response to an access while the core runs.
+
+    A core reset can only turn OKAY into SLVERR, so an SLVERR here holds at every time."""
+    if not mapped(addr):
+        return SLVERR
+    if write and (addr & 0xFFC) in READ_ONLY and METAL_REVISION >= 1:
+        return SLVERR
+    return OKAY
+
+
 # codes
 
 A_SEQ = np.array([1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1])
@@ -643,6 +667,9 @@
                 self.job_fifo.append((ev.arg, bool(ev.flags & FLAG_LAST)))
                 self.kick_job_port()
             elif ev.kind in (EV_AXI_WRITE, EV_AXI_READ):
+                due = ev.arg2 >> 32
+                if due and self.now > due:
+                    self.note("write 0x%03x due at %d issued late" % (ev.addr, due))
                 self.axi_access(ev)
             elif ev.kind == EV_AXI_SYNC:
                 if self.axi_free > self.now:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -13,9 +13,6 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
 
-OKAY = 0
-SLVERR = 2
-
 # read check modes of the testbench
 READ_VALUE = 0
 READ_SHADOW = 1
@@ -26,7 +23,6 @@
 READ_RANGE = 6
 
 SAMPLE_MEMORY = 1 << 19
-CONFIG_VALUE = m.LANES | (m.NORMAL_DEPTH << 8) | (m.GAP_DEPTH << 12)
 
 WCDMA_INTERVAL = 15
 TDSCDMA_INTERVAL = 45
@@ -197,13 +193,20 @@
     def send(self, job_id, kind, **fields):
         self.job(m.descriptor_beats(job_id, kind, **fields))
 
-    def write(self, addr, data, strobe=0xF, resp=OKAY, any_resp=False, aw_delay=0, w_delay=0, pair=False,
-              limit=0):
+    def write(self, addr, data, strobe=0xF, any_resp=False, aw_delay=0, w_delay=0, pair=False, limit=0, due=0):
+        """AXI write, with the response the model gives while the core runs.
+
+        any_resp lets a reset edge turn an OKAY into SLVERR. An SLVERR from the model holds at every
+        time, and the testbench requires it regardless. A write with a due cycle goes ahead of the
+        queue and must be presented in the first clk_cfg cycle from then on with the configuration
+        reset released."""
+        resp = m.response(addr, write=True)
         arg2 = (resp | (int(any_resp) << 2) | (aw_delay << 4) | (w_delay << 8) | (int(pair) << 12)
-                | (limit << 24))
+                | (limit << 24) | (due << 32))
         self.ctrl(m.EV_AXI_WRITE, 0, addr=addr, arg=(data & 0xFFFFFFFF) | (strobe << 32), arg2=arg2)
 
-    def read(self, addr, expect=0, mask=0xFFFFFFFF, mode=READ_VALUE, resp=OKAY, any_resp=False):
+    def read(self, addr, expect=0, mask=0xFFFFFFFF, mode=READ_VALUE, any_resp=False):
+        resp = m.response(addr, write=False)
         arg2 = resp | (int(any_resp) << 2) | (mode << 16)
         self.ctrl(m.EV_AXI_READ, 0, addr=addr, arg=(expect & 0xFFFFFFFF) | (mask << 32), arg2=arg2)
 
@@ -454,7 +457,7 @@
     case.events.append(m.Event("time", m.EV_RESET_CFG, release, addr=1))
     case.at(release + 8)
     case.read(m.REG_ID, m.ID_VALUE)
-    case.read(m.REG_CONFIG, CONFIG_VALUE)
+    case.read(m.REG_CONFIG, m.CONFIG_VALUE)
     case.read(m.REG_STATUS, 0x24)
     if table is not None:
         case.load_table(table)
@@ -1020,19 +1023,23 @@
     case.note(1)
 
     # reset values
-    registers = [(m.REG_ID, m.ID_VALUE), (m.REG_CONFIG, CONFIG_VALUE), (m.REG_CTRL, 0), (m.REG_STATUS, 0x24),
+    registers = [(m.REG_ID, m.ID_VALUE), (m.REG_CONFIG, m.CONFIG_VALUE), (m.REG_CTRL, 0), (m.REG_STATUS, 0x24),
                  (m.REG_DROPPED, 0), (m.REG_PASS_CYCLES, 0), (m.REG_PREEMPT_CYCLES, 0)]
     for addr, value in registers:
         case.read(addr, value)
     case.read(m.REG_SAMPLES, mode=READ_SAMPLES)
 
-    # read-only registers ignore writes
+    # writes to read-only registers are refused and change nothing
     for addr, value in registers:
         if addr != m.REG_CTRL:
             case.write(addr, 0xFFFF_FFFF)
             case.read(addr, value)
     case.write(m.REG_SAMPLES, 0)
     case.read(m.REG_SAMPLES, mode=READ_SAMPLES)
+    for addr, strobe in ((m.REG_CONFIG, 0x0), (m.REG_STATUS, 0x1), (m.REG_PREEMPT_CYCLES, 0xC)):
+        case.write(addr, 0x0001_0001, strobe=strobe)
+        case.read(addr, dict(registers)[addr])
+    case.read(m.REG_CTRL, 0)
 
     # CTRL keeps bit 0 only, with byte strobes
     case.note(2)
@@ -1057,8 +1064,8 @@
     # addresses outside the map
     case.note(4)
     for addr in (0x020, 0x024, 0x100, 0x3FC, 0x800, 0xA00, 0xFFC):
-        case.write(addr, 0x5A5A_5A5A, resp=SLVERR)
-        case.read(addr, 0, resp=SLVERR)
+        case.write(addr, 0x5A5A_5A5A)
+        case.read(addr, 0)
     for addr, value in registers:
         case.read(addr, value)
 
@@ -1113,6 +1120,34 @@
     return start + len(words) * gap
 
 
+def sweep_read_only_reset(case, start, kind, length, gap=240):
+    """One read-only write per step, issued a number of cycles after the reset falls.
+
+    A core reset is swept from 8 cycles before it falls to 7 after it rises. A write that meets a
+    configuration reset waits for its release, so that sweep spends only two steps inside the reset,
+    and runs from 12 cycles before it falls to 17 after it rises."""
+    values = {m.REG_ID: m.ID_VALUE, m.REG_CONFIG: m.CONFIG_VALUE, m.REG_STATUS: 0x24, m.REG_DROPPED: 0}
+    if kind == "core":
+        leads = list(range(-8, length + 8))
+    else:
+        leads = list(range(-12, 0)) + [0, length // 2] + list(range(length, length + 18))
+    for k, lead in enumerate(leads):
+        issue = start + k * gap
+        addr = m.READ_ONLY[k % len(m.READ_ONLY)]
+        fall = issue - lead
+        if kind in ("core", "both"):
+            case.reset_core(fall, length)
+        if kind in ("cfg", "both"):
+            case.reset_cfg(fall, 16)
+        case.at(issue)
+        case.write(addr, 0xFFFF_FFFF if k % 2 else 0, any_resp=True, due=issue)
+        case.at(fall + length + 40)
+        case.read(m.REG_CTRL, mode=READ_SHADOW)
+        if addr in values:
+            case.read(addr, values[addr], mask=0x01FF_033F if addr == m.REG_STATUS else 0xFFFF_FFFF)
+    return start + len(leads) * gap
+
+
 def read_back_table(case):
     for n in range(256):
         case.read(m.REG_TABLE + 4 * n, mode=READ_SHADOW)
@@ -1155,7 +1190,9 @@
         case.read(m.REG_CTRL, mode=READ_SHADOW, any_resp=True)
     case.read(m.REG_SAMPLES, mode=READ_SAMPLES, any_resp=True)
 
-    # the reset in the middle of it, then a descriptor and an access in the first cycle after it
+    # the reset in the middle of it, then a descriptor and a read-only write in the first cycle after it
+    # The write is queued eight cycles ahead and holds back the other accesses, so the slave is
+    # free when the reset ends.
     release = reset_at + (core_length if kind != "cfg" else 16)
     if kind in ("core", "both"):
         case.reset_core(reset_at, core_length)
@@ -1163,6 +1200,8 @@
         case.reset_cfg(reset_at, 16)
     case.mark(reset_at, 1)
     case.rpt_ready(release + 40, 2, prob=160)
+    case.at(release - 8)
+    case.write(m.REG_CONFIG, 0xFFFF_FFFF, any_resp=True, due=release)
     case.at(release)
     case.note(2)
     if kind != "cfg":
@@ -1191,9 +1230,18 @@
     case.note(4)
     words = list(range(200, 224))
     done = sweep_write_reset(case, sweep, kind, words, core_length)
-    case.at(done + 200)
+
+    # the reset swept over the cycles of a read-only write
+    # The configuration run waits for job 1 until about cycle 152,000, so its sweep starts later.
+    if kind == "cfg":
+        done = 160_000
+    case.at(done)
     case.note(5)
+    done = sweep_read_only_reset(case, done, kind, core_length)
+    case.at(done + 200)
+    case.note(6)
     read_back_table(case)
+    case.read(m.REG_CONFIG, m.CONFIG_VALUE)
     case.read(m.REG_ID, m.ID_VALUE)
     case.end(2000)
     return case
--- a/tb/srch_tb.sv
+++ b/tb/srch_tb.sv
@@ -128,6 +128,7 @@
 
   // case files
   string test_name;
+  string case_root;
   string case_dir;
   real period_ns = 8.68;
   logic [191:0] time_mem [0:TIME_MAX-1];
@@ -174,7 +175,9 @@
       $display("BENCH FAIL no +test=NAME given");
       $finish;
     end
-    case_dir = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name, "/"};
     for (n = 0; n < TIME_MAX; n++) time_mem[n] = '0;
     for (n = 0; n < CTRL_MAX; n++) ctrl_mem[n] = '0;
     for (n = 0; n < EXPECT_WORDS; n++) expect_mem[n] = '0;
@@ -215,7 +218,7 @@
       expect_count++;
     end
     $display("[0] case %s: %0d expected reports, watchdog at %0d cycles, clk_core %.3f ns",
-             test_name, expect_count, watchdog_cycles, period_ns);
+             case_dir, expect_count, watchdog_cycles, period_ns);
   end
 
   // timeline
@@ -462,6 +465,17 @@
   int wr_class;
   int wr_latency;
   int wr_fall_seen;
+  bit wr_due = 0;
+  int wr_shown_at;
+  int wr_taken_at;
+
+  // write waiting for its due cycle
+  bit due_pending = 0;
+  bit due_missed = 0;
+  int due_cycle;
+  int due_addr;
+  logic [63:0] due_arg;
+  logic [63:0] due_arg2;
 
   // read engine
   bit rd_busy = 0;
@@ -534,7 +548,11 @@
   task automatic check_response(string what, int addr, logic [1:0] resp, logic [63:0] arg2, int access_class, int fall_seen);
     logic [1:0] expected;
     expected = arg2[1:0];
-    if (access_class == 2 && is_core_word(addr) || access_class == 2 && addr < 12'h020) begin
+    // A reset edge can only turn OKAY into SLVERR, so an expected SLVERR is required at every time.
+    if (expected == SLVERR) begin
+      if (resp != SLVERR)
+        fail($sformatf("%s 0x%03h: response %0d, expected SLVERR at every time", what, addr, resp));
+    end else if (access_class == 2 && is_core_word(addr) || access_class == 2 && addr < 12'h020) begin
       if (resp != SLVERR)
         fail($sformatf("%s 0x%03h accepted while the core is in reset: response %0d, not SLVERR", what, addr, resp));
     end else if (access_class == 1 || fall_seen || arg2[2]) begin
@@ -547,23 +565,30 @@
 
   task automatic axi_dispatch();
     int kind;
-    if (axq_head == axq_tail || wr_busy || rd_busy || !rst_cfg_n)
+    if (!rst_cfg_n)
+      return;
+
+    // A write with a due cycle holds back the queue, and both engines must be idle when it falls due.
+    if (due_pending) begin
+      if (cycle < due_cycle)
+        return;
+      if (wr_busy || rd_busy) begin
+        if (!due_missed)
+          fail($sformatf("write 0x%03h due at cycle %0d: an access is still in progress", due_addr, due_cycle));
+        due_missed = 1;
+        return;
+      end
+      start_write(due_addr, due_arg, due_arg2);
+      wr_due = 1;
+      due_pending = 0;
+      return;
+    end
+
+    if (axq_head == axq_tail || wr_busy || rd_busy)
       return;
     kind = axq_kind[axq_head % AXI_QUEUE];
     if (kind == EV_AXI_WRITE) begin
-      wr_busy = 1;
-      wr_aw_done = 0;
-      wr_w_done = 0;
-      wr_aw_shown = 0;
-      wr_w_shown = 0;
-      wr_addr = axq_addr[axq_head % AXI_QUEUE];
-      wr_data = axq_arg[axq_head % AXI_QUEUE][31:0];
-      wr_strobe = axq_arg[axq_head % AXI_QUEUE][35:32];
-      wr_arg2 = axq_arg2[axq_head % AXI_QUEUE];
-      wr_aw_wait = int'(wr_arg2[7:4]);
-      wr_w_wait = int'(wr_arg2[11:8]);
-      wr_latency = 0;
-      wr_fall_seen = 0;
+      start_write(axq_addr[axq_head % AXI_QUEUE], axq_arg[axq_head % AXI_QUEUE], axq_arg2[axq_head % AXI_QUEUE]);
       axq_head++;
       if (wr_arg2[12] && axq_head != axq_tail && axq_kind[axq_head % AXI_QUEUE] == EV_AXI_READ)
         start_read();
@@ -572,6 +597,30 @@
     end
   endtask
 
+  task automatic start_write(int addr, logic [63:0] arg, logic [63:0] arg2);
+    wr_busy = 1;
+    wr_aw_done = 0;
+    wr_w_done = 0;
+    wr_aw_shown = 0;
+    wr_w_shown = 0;
+    wr_addr = addr;
+    wr_data = arg[31:0];
+    wr_strobe = arg[35:32];
+    wr_arg2 = arg2;
+    wr_aw_wait = int'(wr_arg2[7:4]);
+    wr_w_wait = int'(wr_arg2[11:8]);
+    wr_latency = 0;
+    wr_fall_seen = 0;
+    wr_due = 0;
+    wr_shown_at = -1;
+    wr_taken_at = -1;
+  endtask
+
+  function automatic string due_timing();
+    return $sformatf("due at %0d, presented at %0d, address taken at %0d; rst_core_n fell %0d, rose %0d; rst_cfg_n fell %0d, rose %0d",
+                     int'(wr_arg2[63:32]), wr_shown_at, wr_taken_at, core_fall, core_rise, cfg_fall, cfg_rise);
+  endfunction
+
   task automatic start_read();
     rd_busy = 1;
     rd_ar_done = 0;
@@ -657,7 +706,8 @@
     // address and data were both presented may still be performed by the core.
     if (!rst_cfg_n) begin
       if (wr_busy) begin
-        $display("[%0d] write 0x%03h abandoned by the configuration reset", cycle, wr_addr);
+        $display("[%0d] write 0x%03h abandoned by the configuration reset%s", cycle, wr_addr,
+                 wr_due ? {", ", due_timing()} : "");
         if (wr_aw_shown && wr_w_shown)
           shadow_write(wr_addr, wr_data, wr_strobe, 2);
       end
@@ -687,6 +737,8 @@
         end else begin
           cfg_awvalid = 1'b1;
           cfg_awaddr = wr_addr[11:0];
+          if (!wr_aw_shown)
+            wr_shown_at = cycle;
           wr_aw_shown = 1;
         end
       end else
@@ -712,12 +764,15 @@
       if (aw_hs) begin
         wr_aw_done = 1;
         wr_class = core_class();
+        wr_taken_at = cycle;
       end
       if (w_hs)
         wr_w_done = 1;
       if (wr_aw_done && wr_w_done && cfg_bvalid !== 1'b1)
         wr_latency++;
       if (b_hs) begin
+        if (wr_due)
+          $display("[%0d] write 0x%03h response %0d, %s", cycle, wr_addr, cfg_bresp, due_timing());
         check_response("write", wr_addr, cfg_bresp, wr_arg2, wr_class, wr_fall_seen);
         if (wr_arg2[31:24] != 0 && wr_latency > int'(wr_arg2[31:24]))
           fail($sformatf("write 0x%03h took %0d clk_cfg cycles, limit %0d", wr_addr, wr_latency, wr_arg2[31:24]));
@@ -813,14 +868,27 @@
           job_tail++;
         end
         EV_AXI_WRITE, EV_AXI_READ: begin
-          axq_kind[axq_tail % AXI_QUEUE] = kind;
-          axq_addr[axq_tail % AXI_QUEUE] = int'(r[139:128]);
-          axq_arg[axq_tail % AXI_QUEUE] = r[127:64];
-          axq_arg2[axq_tail % AXI_QUEUE] = r[63:0];
-          axq_tail++;
+          if (kind == EV_AXI_WRITE && r[63:32] != 0) begin
+            if (due_pending)
+              fail($sformatf("write 0x%03h due at cycle %0d is still waiting", due_addr, due_cycle));
+            if (cycle > int'(r[63:32]))
+              fail($sformatf("write 0x%03h due at cycle %0d reached only at %0d", r[139:128], r[63:32], cycle));
+            due_pending = 1;
+            due_missed = 0;
+            due_cycle = int'(r[63:32]);
+            due_addr = int'(r[139:128]);
+            due_arg = r[127:64];
+            due_arg2 = r[63:0];
+          end else begin
+            axq_kind[axq_tail % AXI_QUEUE] = kind;
+            axq_addr[axq_tail % AXI_QUEUE] = int'(r[139:128]);
+            axq_arg[axq_tail % AXI_QUEUE] = r[127:64];
+            axq_arg2[axq_tail % AXI_QUEUE] = r[63:0];
+            axq_tail++;
+          end
         end
         EV_AXI_SYNC: begin
-          if (axq_head != axq_tail || wr_busy || rd_busy)
+          if (axq_head != axq_tail || wr_busy || rd_busy || due_pending)
             break;
         end
         EV_WAIT_REPORT: begin
@@ -861,7 +929,7 @@
       fail($sformatf("report cut off after %0d beats", rx_length));
     if (job_head != job_tail)
       fail($sformatf("%0d descriptor beats never taken", job_tail - job_head));
-    if (axq_head != axq_tail || wr_busy || rd_busy)
+    if (axq_head != axq_tail || wr_busy || rd_busy || due_pending)
       fail("configuration accesses left unfinished");
     $display("[%0d] %s: %0d reports, %0d descriptors, %0d configuration accesses, %0d samples, %0d errors",
              cycle, why, reports_received, descriptors_sent, axi_done_count, smp_index, errors);
