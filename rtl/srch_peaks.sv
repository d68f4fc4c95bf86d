// Peak sorter

module srch_peaks
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        cand_valid,
  input  logic [23:0] cand_value,
  input  logic [12:0] cand_index,
  input  logic [3:0]  rd_sel,
  output logic [23:0] rd_value,
  output logic [12:0] rd_index
);

  logic                      list_clock;
  logic                      list_enable;
  logic [REPORT_ENTRIES-1:0] filled;
  logic [REPORT_ENTRIES-1:0] stays;
  logic [23:0]               value [REPORT_ENTRIES];
  logic [12:0]               index [REPORT_ENTRIES];
  logic [REPORT_ENTRIES-1:0] above_stays;
  logic [23:0]               above_value [REPORT_ENTRIES];
  logic [12:0]               above_index [REPORT_ENTRIES];

  // gate the list while no candidate arrives
  assign list_enable = cand_valid | clear | !rst_n;

  srch_icg u_icg (
    .clk(clk),
    .en(list_enable),
    .test_en(scan_en),
    .gclk(list_clock)
  );

  // compare with every entry
  // An entry of equal value stays ahead of the candidate, so ties keep their arrival order.
  always_comb begin
    for (int i = 0; i < REPORT_ENTRIES; i++) begin
      stays[i] = filled[i] && (value[i] >= cand_value);
    end
  end

  // count filled entries
  always_ff @(posedge list_clock) begin
    if (!rst_n || clear) begin
      filled <= '0;
    end else if (cand_valid) begin
      filled <= {filled[REPORT_ENTRIES-2:0], 1'b1};
    end
  end

  // insert and shift down
  assign above_stays = {stays[REPORT_ENTRIES-2:0], 1'b1};

  always_comb begin
    above_value[0] = cand_value;
    above_index[0] = cand_index;
    for (int i = 1; i < REPORT_ENTRIES; i++) begin
      above_value[i] = value[i-1];
      above_index[i] = index[i-1];
    end
  end

  always_ff @(posedge list_clock) begin
    if (cand_valid && !clear) begin
      for (int i = 0; i < REPORT_ENTRIES; i++) begin
        if (!stays[i]) begin
          value[i] <= above_stays[i] ? cand_value : above_value[i];
          index[i] <= above_stays[i] ? cand_index : above_index[i];
        end
      end
    end
  end

  // select an entry to read
  assign rd_value = value[rd_sel];
  assign rd_index = index[rd_sel];

endmodule
