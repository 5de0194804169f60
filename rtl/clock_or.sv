module clock_or (
  input  logic a,
  input  logic b,
  output logic y
);

  sky130_fd_sc_hd__or2_4 u_or (
    .A (a),
    .B (b),
    .X (y)
  );

endmodule
