module reset_cross (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic seen;
  logic released;

  // the other domain's reset clears only this first synchronizer, so even a
  // short pulse is held until the clock has sampled it
  sync_cell u_seen (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (seen)
  );

  // the second synchronizer asserts and releases on this clock, so logic that
  // reads the result as data never sees an asynchronous edge
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (seen),
    .q     (released)
  );

  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
