module fir_lane (
  input  logic        clk,
  input  logic [7:0]  booth_neg,
  input  logic [7:0]  booth_one,
  input  logic [7:0]  booth_two,
  input  logic [15:0] tap,
  input  logic        acc_en,
  input  logic        acc_first,
  output logic [39:0] acc
);

  // sign bits of the rows are inverted and this constant takes back the 2**(16+2i) each inversion adds
  localparam logic [31:0] SIGN_FIX = 32'hAAAB_0000;

  logic [16:0] tap_one;
  logic [16:0] tap_two;
  logic [16:0] row_bits [8];
  logic [31:0] row [9];
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] level4_sum;
  logic [31:0] level4_carry;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] product;
  logic [39:0] acc_base;

  function automatic logic [31:0] csa_sum(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // booth partial products
  assign tap_one = {tap[15], tap};
  assign tap_two = {tap, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign row_bits[i] = ((tap_one & {17{booth_one[i]}}) | (tap_two & {17{booth_two[i]}})) ^ {17{booth_neg[i]}};
  end

  // the +1 of each negated row rides in the free low bits of the next row
  assign row[0] = {15'd0, ~row_bits[0][16], row_bits[0][15:0]};
  for (genvar i = 1; i < 8; i++) begin : g_shift
    assign row[i] = ({15'd0, ~row_bits[i][16], row_bits[i][15:0]} << (2 * i)) | ({31'd0, booth_neg[i-1]} << (2 * i - 2));
  end
  assign row[8] = SIGN_FIX | ({31'd0, booth_neg[7]} << 14);

  // carry-save tree, four levels
  for (genvar i = 0; i < 3; i++) begin : g_level1
    assign level1_sum[i] = csa_sum(row[3*i], row[3*i+1], row[3*i+2]);
    assign level1_carry[i] = csa_carry(row[3*i], row[3*i+1], row[3*i+2]);
  end

  assign level2_sum[0] = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = csa_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = csa_carry(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign level3_sum = csa_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = csa_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign level4_sum = csa_sum(level3_sum, level3_carry, level2_carry[1]);
  assign level4_carry = csa_carry(level3_sum, level3_carry, level2_carry[1]);

  // multiply stages
  always_ff @(posedge clk) begin
    partial_sum <= level4_sum;
    partial_carry <= level4_carry;
    product <= partial_sum + partial_carry;
  end

  // accumulate, one adder in the loop
  assign acc_base = acc_first ? 40'd0 : acc;

  always_ff @(posedge clk) begin
    if (acc_en) begin
      acc <= acc_base + {{8{product[31]}}, product};
    end
  end

endmodule
