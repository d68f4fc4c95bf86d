// Scan shift testbench

`timescale 1ns / 1ps

module srch_scan_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 50.0;
  localparam int LEAD = 8;
  localparam int PATTERN_BITS = 64;
  localparam int TAIL = 16;
  localparam int LENGTH_MAX = 100000;
  localparam logic [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{
    64'hB5C3_2E9A_0F71_D846, 64'h3A6D_F019_84CB_7E25, 64'hE817_5C4B_A3F0_926D, 64'h4F92_07E6_D1B8_5AC3
  };

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic job_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic cfg_awready;
  logic cfg_wready;
  logic cfg_bvalid;
  logic [1:0] cfg_bresp;
  logic cfg_arready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;

  // functional inputs rest at 0 while the chains shift
  srch dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .smp_valid(1'b0),
    .smp_i(8'd0),
    .smp_q(8'd0),
    .tmr_time(20'd0),
    .job_valid(1'b0),
    .job_ready(job_ready),
    .job_data(64'd0),
    .job_last(1'b0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(12'd0),
    .cfg_awprot(3'd0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_wdata(32'd0),
    .cfg_wstrb(4'd0),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b0),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_araddr(12'd0),
    .cfg_arprot(3'd0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b0),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both shift clocks rise together
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end
  end

  // bit driven into a chain before rising edge k (k from 1)
  function automatic logic chain_bit(int chain, int k);
    if (k <= LEAD || k > LEAD + PATTERN_BITS)
      return 1'b0;
    return PATTERN[chain][PATTERN_BITS - (k - LEAD)];
  endfunction

  int length [CHAINS];
  logic [31:0] length_file [CHAINS];
  int errors = 0;
  int rises [CHAINS];
  int falls [CHAINS];
  logic last_out [CHAINS];

  initial begin
    string path;
    int edges;
    int chain;
    int k;
    logic expected;

    // read the chain lengths
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("BENCH FAIL no +lengths=FILE given");
      $error("no chain lengths");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++)
      length_file[chain] = 'x;
    $readmemh(path, length_file);
    edges = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length_file[chain]) || length_file[chain] == 0 || length_file[chain] > LENGTH_MAX) begin
        $display("BENCH FAIL %s gives no length for chain %0d", path, chain);
        $error("bad chain length");
        $finish;
      end
      length[chain] = int'(length_file[chain]);
      rises[chain] = 0;
      falls[chain] = 0;
      last_out[chain] = 1'b0;
      if (length[chain] > edges)
        edges = length[chain];
      $display("chain %0d: %0d flops, pattern %016h", chain, length[chain], PATTERN[chain]);
    end
    edges += LEAD + PATTERN_BITS + TAIL;
    $display("shifting %0d cycles at %.0f ns with scan_en and scan_mode high", edges, PERIOD_NS);

    // After rising edge e the last flop of a chain of L flops holds the bit driven before edge
    // e - L + 1, so scan_out is checked between the edges and the next bit driven then.
    for (chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = chain_bit(chain, 1);
    for (int e = 1; e <= edges; e++) begin
      @(negedge clk_core);
      for (chain = 0; chain < CHAINS; chain++) begin
        k = e - length[chain] + 1;
        if (k < 1)
          continue;
        expected = chain_bit(chain, k);
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("[%0d] chain %0d: scan_out %b, expected %b (bit %0d of the input)", e, chain,
                     scan_out[chain], expected, k);
        end
        if (scan_out[chain] === 1'b1 && last_out[chain] === 1'b0)
          rises[chain]++;
        if (scan_out[chain] === 1'b0 && last_out[chain] === 1'b1)
          falls[chain]++;
        last_out[chain] = scan_out[chain];
        if (k == LEAD + PATTERN_BITS)
          $display("[%0d] chain %0d: pattern out after %0d cycles, %0d rises and %0d falls", e, chain,
                   length[chain], rises[chain], falls[chain]);
      end
      if (e < edges)
        for (chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = chain_bit(chain, e + 1);
      if (e % 1000 == 0)
        $display("[%0d] %0d mismatches so far", e, errors);
    end

    // judge
    for (chain = 0; chain < CHAINS; chain++)
      if (rises[chain] == 0 || falls[chain] == 0) begin
        errors++;
        $display("chain %0d: no rise or no fall seen at scan_out", chain);
      end
    $display("%0d mismatches over %0d cycles", errors, edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
