module clock_gate_plain (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  sky130_fd_sc_hd__dlclkp_1 u_icg (
    .CLK  (clk),
    .GATE (en),
    .GCLK (gclk)
  );

endmodule
