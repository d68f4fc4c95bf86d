// Array, energy and store with free inputs

module batch_top (
  input logic        clk,
  input logic        rst_n,
  input logic        bat_valid,
  input logic [23:0] bat_first,
  input logic [2:0]  bat_type,
  input logic [5:0]  bat_codes,
  input logic [4:0]  bat_code_first,
  input logic [5:0]  bat_group,
  input logic [15:0] bat_phase,
  input logic [3:0]  bat_shift,
  input logic [5:0]  bat_npos,
  input logic [12:0] bat_eaddr,
  input logic        bat_add,
  input logic        abort,
  input logic [23:0] captured,
  input logic [63:0] ring_rd_data,
  input logic        cg_ready,
  input logic [63:0] cg_chips,
  input logic        ro_start,
  input logic [12:0] ro_base,
  input logic [12:0] ro_count,
  input logic        ro_abort
);

  logic               bat_ready;
  logic               bat_done;
  logic               bat_overrun;
  logic               idle;
  logic               hold_valid;
  logic signed [17:0] hold_i;
  logic signed [17:0] hold_q;
  logic [3:0]         hold_shift;
  logic [12:0]        hold_addr;
  logic               hold_add;
  logic               hold_last;
  logic               nrg_valid;
  logic [15:0]        nrg_value;
  logic [12:0]        nrg_addr;
  logic               nrg_add;
  logic               nrg_last;
  logic               nrg_stored;

  // functional mode: scan_en held low
  srch_array u_array (
    .clk, .rst_n, .scan_en(1'b0),
    .bat_valid, .bat_ready, .bat_first, .bat_type, .bat_codes, .bat_code_first, .bat_group, .bat_phase,
    .bat_shift, .bat_npos, .bat_eaddr, .bat_add, .bat_start(), .bat_end(), .bat_done, .bat_overrun,
    .abort, .idle, .captured, .ring_rd_en(), .ring_rd_addr(), .ring_rd_data,
    .cg_load(), .cg_type(), .cg_codes(), .cg_code_first(), .cg_group(), .cg_phase(), .cg_ready,
    .cg_step(), .cg_chips,
    .hold_valid, .hold_i, .hold_q, .hold_shift, .hold_addr, .hold_add, .hold_last, .nrg_stored
  );

  srch_energy u_energy (
    .clk, .rst_n, .scan_en(1'b0),
    .hold_valid, .hold_i, .hold_q, .hold_shift, .hold_addr, .hold_add, .hold_last,
    .nrg_valid, .nrg_value, .nrg_addr, .nrg_add, .nrg_last
  );

  srch_accum u_accum (
    .clk, .rst_n, .scan_en(1'b0),
    .nrg_valid, .nrg_value, .nrg_addr, .nrg_add, .nrg_last, .nrg_stored,
    .ro_start, .ro_base, .ro_count, .ro_abort,
    .ro_valid(), .ro_value(), .ro_index(), .ro_last()
  );

endmodule
