module nlms_mult (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [19:0] part [0:3];

  // four partial products on the nibbles of b, summed in the second stage
  always_ff @(posedge clk) begin
    part[0] <= a * $signed({1'b0, b[3:0]});
    part[1] <= a * $signed({1'b0, b[7:4]});
    part[2] <= a * $signed({1'b0, b[11:8]});
    part[3] <= a * $signed(b[15:12]);
    product <= 32'(part[0]) + (32'(part[1]) << 4) + (32'(part[2]) << 8) + (32'(part[3]) << 12);
  end

endmodule
