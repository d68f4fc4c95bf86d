// Searcher control outputs after reset

`timescale 1ns / 1ps

module srch_xcheck_tb;

  localparam real PERIOD_NS = 8.68;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic [19:0] tmr_time = 20'd1000;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [63:0] job_data = '0;
  logic job_last = 1'b0;
  logic rpt_valid;
  logic rpt_ready = 1'b1;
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
  logic cfg_bready = 1'b1;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic [2:0] cfg_arprot = '0;
  logic cfg_rvalid;
  logic cfg_rready = 1'b1;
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

  // clk_cfg rises with every second clk_core edge
  bit cfg_edge_next = 1'b1;
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg = cfg_edge_next;
      cfg_edge_next = !cfg_edge_next;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  int cycle = 0;
  int errors = 0;
  int checked = 0;

  // Both resets take effect within three cycles of their own clock, so checking starts on
  // the eighth clk_core cycle of reset.
  always @(negedge clk_core) begin
    cycle++;
    if (cycle % 30 == 0)
      tmr_time = tmr_time + 20'd1;
    if (cycle >= 8) begin
      checked++;
      if ($isunknown({job_ready, rpt_valid, rpt_last, cfg_awready, cfg_wready, cfg_bvalid,
                      cfg_arready, cfg_rvalid, cfg_irq})) begin
        errors++;
        if (errors <= 10)
          $display("[%0d] ERROR unknown control output: job_ready %b rpt_valid %b rpt_last %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   cycle, job_ready, rpt_valid, rpt_last, cfg_awready, cfg_wready, cfg_bvalid,
                   cfg_arready, cfg_rvalid, cfg_irq);
      end
    end
  end

  initial begin
    $display("[0] resets low for %0d clk_core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("[%0d] resets released", cycle);
    repeat (RUN_CYCLES) @(negedge clk_core);
    $display("[%0d] %0d cycles checked, %0d with an unknown control output", cycle, checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
