// Lane energy

module srch_energy (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hold_valid,
  input  logic signed [17:0] hold_i,
  input  logic signed [17:0] hold_q,
  input  logic [3:0]         hold_shift,
  input  logic [12:0]        hold_addr,
  input  logic               hold_add,
  input  logic               hold_last,
  output logic               nrg_valid,
  output logic [15:0]        nrg_value,
  output logic [12:0]        nrg_addr,
  output logic               nrg_add,
  output logic               nrg_last
);

  logic               gclk;
  logic [3:0]         valid;
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic signed [7:0]  scaled_i;
  logic signed [7:0]  scaled_q;
  logic [7:0]         size_i;
  logic [7:0]         size_q;
  logic [14:0]        product_i;
  logic [14:0]        product_q;
  logic [14:2]        square_high_i;
  logic [14:2]        square_high_q;
  logic               square_low_i;
  logic               square_low_q;
  logic [12:0]        addr [4];
  logic [3:0]         add;
  logic [3:0]         last;

  // Gate the datapath while empty
  srch_icg u_icg (
    .clk(clk),
    .en(hold_valid | (|valid)),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // Track valid energies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], hold_valid};
    end
  end

  // Scale and saturate
  assign shifted_i = hold_i >>> hold_shift;
  assign shifted_q = hold_q >>> hold_shift;

  always_ff @(posedge gclk) begin
    if (shifted_i[17:7] == {11{shifted_i[17]}}) begin
      scaled_i <= shifted_i[7:0];
    end else begin
      scaled_i <= shifted_i[17] ? -8'sd128 : 8'sd127;
    end
    if (shifted_q[17:7] == {11{shifted_q[17]}}) begin
      scaled_q <= shifted_q[7:0];
    end else begin
      scaled_q <= shifted_q[17] ? -8'sd128 : 8'sd127;
    end
  end

  // Take magnitudes
  // The magnitude of -128 is 128, which still fits eight unsigned bits.
  always_ff @(posedge gclk) begin
    size_i <= scaled_i[7] ? 8'(-scaled_i) : 8'(scaled_i);
    size_q <= scaled_q[7] ? 8'(-scaled_q) : 8'(scaled_q);
  end

  // Square both parts
  // Bit 1 of a square is always 0 and is not stored.
  assign product_i = 15'(size_i * size_i);
  assign product_q = 15'(size_q * size_q);

  always_ff @(posedge gclk) begin
    square_high_i <= product_i[14:2];
    square_high_q <= product_q[14:2];
    square_low_i <= product_i[0];
    square_low_q <= product_q[0];
  end

  // Add the squares
  always_ff @(posedge gclk) begin
    nrg_value <= {1'b0, square_high_i, 1'b0, square_low_i} + {1'b0, square_high_q, 1'b0, square_low_q};
  end

  // Carry address and flags
  always_ff @(posedge gclk) begin
    addr[0] <= hold_addr;
    add[0] <= hold_add;
    last[0] <= hold_last;
    for (int stage = 1; stage < 4; stage++) begin
      addr[stage] <= addr[stage-1];
      add[stage] <= add[stage-1];
      last[stage] <= last[stage-1];
    end
  end

  assign nrg_valid = valid[3];
  assign nrg_addr = addr[3];
  assign nrg_add = add[3];
  assign nrg_last = last[3];

endmodule
