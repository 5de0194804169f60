module xform_mul (
  input  logic               clk,
  input  logic signed [19:0] multiplicand,
  input  logic signed [16:0] multiplier,
  output logic signed [36:0] product
);

  logic signed [28:0] low_q;
  logic signed [28:0] high_q;

  // partial products of the low byte and the high nine bits
  always_ff @(posedge clk) begin
    low_q <= multiplicand * $signed({1'b0, multiplier[7:0]});
    high_q <= multiplicand * $signed(multiplier[16:8]);
  end

  always_ff @(posedge clk) begin
    product <= 37'(low_q) + (37'(high_q) <<< 8);
  end

endmodule
