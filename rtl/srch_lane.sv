// Correlator lane

module srch_lane (
  input  logic               clk,
  input  logic [15:0]        sample,
  input  logic [1:0]         chip,
  input  logic               step,
  input  logic               first,
  input  logic               last,
  output logic signed [17:0] hold_i,
  output logic signed [17:0] hold_q
);

  logic signed [8:0]  wide_i;
  logic signed [8:0]  wide_q;
  logic signed [8:0]  term_ii;
  logic signed [8:0]  term_iq;
  logic signed [8:0]  term_qq;
  logic signed [8:0]  term_qi;
  logic signed [9:0]  despread_i;
  logic signed [9:0]  despread_q;
  logic signed [9:0]  product_i;
  logic signed [9:0]  product_q;
  logic signed [17:0] acc_i;
  logic signed [17:0] acc_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  // Despread the tap
  // Each negation is an inversion plus a carry into the sum.
  assign wide_i = 9'(signed'(sample[7:0]));
  assign wide_q = 9'(signed'(sample[15:8]));
  assign term_ii = wide_i ^ {9{chip[0]}};
  assign term_iq = wide_q ^ {9{chip[1]}};
  assign term_qq = wide_q ^ {9{chip[0]}};
  assign term_qi = wide_i ^ {9{!chip[1]}};
  assign despread_i = 10'(term_ii) + 10'(term_iq) + 10'({1'b0, chip[0]}) + 10'({1'b0, chip[1]});
  assign despread_q = 10'(term_qq) + 10'(term_qi) + 10'({1'b0, chip[0]}) + 10'({1'b0, !chip[1]});

  // Register the product
  always_ff @(posedge clk) begin
    product_i <= despread_i;
    product_q <= despread_q;
  end

  // Accumulate and hold
  // A cycle without a step adds zero and the lane keeps its sum.
  assign sum_i = (first ? 18'sd0 : acc_i) + (step ? 18'(product_i) : 18'sd0);
  assign sum_q = (first ? 18'sd0 : acc_q) + (step ? 18'(product_q) : 18'sd0);

  always_ff @(posedge clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
    if (last) begin
      hold_i <= sum_i;
      hold_q <= sum_q;
    end
  end

endmodule
