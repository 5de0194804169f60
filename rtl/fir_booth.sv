module fir_booth (
  input  logic [15:0] sample,
  output logic [7:0]  neg,
  output logic [7:0]  one,
  output logic [7:0]  two
);

  logic [16:0] bits;

  assign bits = {sample, 1'b0};

  // radix-4 digits, each from three overlapping bits
  for (genvar i = 0; i < 8; i++) begin : g_digit
    assign neg[i] = bits[2*i+2];
    assign one[i] = bits[2*i+1] ^ bits[2*i];
    assign two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
  end

endmodule
