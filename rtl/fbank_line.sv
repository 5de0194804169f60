module fbank_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        rotate,
  input  logic [15:0] sample,
  output logic [15:0] tap_near,
  output logic [15:0] tap_far
);

  logic        line_clk;
  logic [15:0] taps [64];

  clock_gate u_gate (
    .clk     (clk),
    .en      (shift | rotate),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  // shift and rotate move every tap the same way, so only tap 0 has a mux
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        taps[i] <= '0;
      end
    end else begin
      taps[0] <= rotate ? taps[63] : sample;
      for (int i = 1; i < 64; i++) begin
        taps[i] <= taps[i-1];
      end
    end
  end

  assign tap_near = taps[31];
  assign tap_far = taps[63];

endmodule
