// Report unit with free inputs

module report_top (
  input logic        clk,
  input logic        rst_n,
  input logic        rq_valid,
  input logic [63:0] rq_header,
  input logic [23:0] pk_value,
  input logic [12:0] pk_index,
  input logic        rpt_ready
);

  srch_report u_report (
    .clk, .scan_en(1'b0), .rst_n, .rq_valid, .rq_ready(), .rq_header, .pk_sel(), .pk_value, .pk_index,
    .rq_done(), .q_words(), .q_reports(), .rpt_valid(), .rpt_ready, .rpt_data(), .rpt_last()
  );

endmodule
