// Gold code shift register

module srch_code_lfsr #(
  parameter logic [17:0] FEEDBACK = 18'h00081,
  parameter logic [17:0] FIRST = 18'h00001,
  parameter int STREAMS = 8,
  parameter int SPACING = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [15:0]        distance,
  output logic               settled,
  input  logic               restore,
  input  logic               keep,
  input  logic               recall,
  input  logic               advance,
  input  logic               wrap,
  output logic [STREAMS-1:0] real_part,
  output logic [STREAMS-1:0] imag_part
);

  import srch_pkg::*;

  // A state holds elements j to j + 17 of the sequence, element j in bit 0.
  // Element j + k is the parity of the state under the mask X^k modulo the
  // polynomial X^18 + FEEDBACK.
  localparam int JUMP = 256;
  localparam int QUADRATURE = 131072;
  localparam int FRAME_WRAP = 262143 - (FRAME_CHIPS - 1);

  function automatic logic [17:0] times_x(input logic [17:0] value);
    logic [17:0] result;
    result = {value[16:0], 1'b0};
    if (value[17])
      result = result ^ FEEDBACK;
    return result;
  endfunction

  function automatic logic [17:0] product(input logic [17:0] left, input logic [17:0] right);
    logic [17:0] result;
    result = '0;
    for (int b = 17; b >= 0; b--) begin
      result = times_x(result);
      if (right[b])
        result = result ^ left;
    end
    return result;
  endfunction

  function automatic logic [17:0] offset_mask(input int offset);
    logic [17:0] result;
    logic [17:0] square;
    result = 18'd1;
    square = 18'd2;
    for (int b = 0; b < 18; b++) begin
      if (offset[b])
        result = product(result, square);
      square = product(square, square);
    end
    return result;
  endfunction

  logic [15:0] remaining;
  logic [17:0] jump_state;
  logic [17:0] run_state;
  logic [17:0] jump_far;
  logic [17:0] jump_near;
  logic [17:0] run_next;
  logic [17:0] run_wrapped;
  logic [17:0] run_following;
  logic [17:0] kept_state;
  logic        far;
  logic        near;
  logic        jump_load;
  logic        jump_clk;
  logic        run_load;
  logic        run_clk;
  logic        kept_clk;

  // fixed networks
  for (genvar t = 0; t < 18; t++) begin : g_row
    localparam logic [17:0] FAR_ROW = offset_mask(JUMP + t);
    localparam logic [17:0] WRAP_ROW = offset_mask(FRAME_WRAP + t);
    assign jump_far[t] = ^(jump_state & FAR_ROW);
    assign run_wrapped[t] = ^(run_state & WRAP_ROW);
  end

  assign jump_near = {^(jump_state & FEEDBACK), jump_state[17:1]};
  assign run_next = {^(run_state & FEEDBACK), run_state[17:1]};

  for (genvar m = 0; m < STREAMS; m++) begin : g_stream
    localparam logic [17:0] REAL_ROW = offset_mask(SPACING * m);
    localparam logic [17:0] IMAG_ROW = offset_mask(QUADRATURE + SPACING * m);
    assign real_part[m] = ^(run_state & REAL_ROW);
    assign imag_part[m] = ^(run_state & IMAG_ROW);
  end

  // jump sequencer
  assign far = remaining[15:8] != 8'd0;
  assign near = remaining[7:0] != 8'd0;
  assign settled = !far && !near;

  assign jump_load = start || far || near;

  srch_icg u_jump_icg (
    .clk(clk),
    .en(!rst_n || jump_load),
    .test_en(scan_en),
    .gclk(jump_clk)
  );

  always_ff @(posedge jump_clk)
    if (!rst_n)
      remaining <= '0;
    else if (start)
      remaining <= distance;
    else if (far)
      remaining[15:8] <= remaining[15:8] - 8'd1;
    else if (near)
      remaining[7:0] <= remaining[7:0] - 8'd1;

  always_ff @(posedge jump_clk)
    if (start)
      jump_state <= FIRST;
    else if (far)
      jump_state <= jump_far;
    else if (near)
      jump_state <= jump_near;

  // running state
  assign run_following = wrap ? run_wrapped : run_next;

  assign run_load = recall || restore || advance;

  srch_icg u_run_icg (
    .clk(clk),
    .en(run_load),
    .test_en(scan_en),
    .gclk(run_clk)
  );

  always_ff @(posedge run_clk)
    if (recall)
      run_state <= kept_state;
    else if (restore)
      run_state <= jump_state;
    else if (advance)
      run_state <= run_following;

  // keep the state of chip 1 after a restore
  srch_icg u_kept_icg (
    .clk(clk),
    .en(keep),
    .test_en(scan_en),
    .gclk(kept_clk)
  );

  always_ff @(posedge kept_clk)
    if (keep)
      kept_state <= run_following;

endmodule
