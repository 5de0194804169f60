module fbank_mult (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [13:0] multiplier,
  output logic [29:0] product
);

  function automatic logic [29:0] csa_sum(logic [29:0] x, logic [29:0] y, logic [29:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [29:0] csa_carry(logic [29:0] x, logic [29:0] y, logic [29:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // radix-4 booth rows; each row's sign is inverted and the -2**16 it leaves is summed into one constant
  localparam logic [29:0] SignConstant = 30'h2aab0000;

  logic [14:0] padded;
  logic [16:0] single;
  logic [16:0] double;
  logic [29:0] rows [7];
  logic [29:0] negate;
  logic [29:0] constant_row;

  assign padded = {multiplier, 1'b0};
  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar i = 0; i < 7; i++) begin : g_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] signed_row;

    assign digit = padded[2*i+2:2*i];
    assign one = digit[1] ^ digit[0];
    assign two = (digit == 3'b100) | (digit == 3'b011);
    assign magnitude = one ? single : (two ? double : '0);
    assign signed_row = digit[2] ? ~magnitude : magnitude;
    assign rows[i] = {13'd0, ~signed_row[16], signed_row[15:0]} << (2 * i);
    assign negate[2*i] = digit[2];
    if (i < 6) begin : g_gap
      assign negate[2*i+1] = 1'b0;
    end
  end

  assign negate[29:13] = '0;
  assign constant_row = SignConstant | negate;

  // carry-save tree, 8 rows to 2 in four levels
  logic [29:0] sum1a;
  logic [29:0] carry1a;
  logic [29:0] sum1b;
  logic [29:0] carry1b;
  logic [29:0] sum2a;
  logic [29:0] carry2a;
  logic [29:0] sum2b;
  logic [29:0] carry2b;
  logic [29:0] sum3;
  logic [29:0] carry3;
  logic [29:0] sum4;
  logic [29:0] carry4;

  assign sum1a = csa_sum(rows[0], rows[1], rows[2]);
  assign carry1a = csa_carry(rows[0], rows[1], rows[2]);
  assign sum1b = csa_sum(rows[3], rows[4], rows[5]);
  assign carry1b = csa_carry(rows[3], rows[4], rows[5]);
  assign sum2a = csa_sum(sum1a, carry1a, sum1b);
  assign carry2a = csa_carry(sum1a, carry1a, sum1b);
  assign sum2b = csa_sum(carry1b, rows[6], constant_row);
  assign carry2b = csa_carry(carry1b, rows[6], constant_row);
  assign sum3 = csa_sum(sum2a, carry2a, sum2b);
  assign carry3 = csa_carry(sum2a, carry2a, sum2b);
  assign sum4 = csa_sum(sum3, carry3, carry2b);
  assign carry4 = csa_carry(sum3, carry3, carry2b);

  // stage 1 holds the carry-save pair, stage 2 the product
  logic [29:0] sum_q;
  logic [29:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= sum4;
    carry_q <= carry4;
    product <= sum_q + carry_q;
  end

endmodule
