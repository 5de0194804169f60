module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_n
);

  logic released;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // test mode hands the reset pin straight to the registers
  assign rst_n = test_mode ? rst_in_n : released;

endmodule
