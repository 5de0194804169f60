module reset_cross (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic seen;
  logic released;

  // the other domain's reset clears only this catch flop, so even a short
  // pulse is held until the clock has sampled it; its release may come
  // close to an edge, and the synchronizer below resolves that as it does
  // the clear
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      seen <= 1'b0;
    end else begin
      seen <= 1'b1;
    end
  end

  // the synchronizer takes the catch flop's output as data and is cleared by
  // this domain's own reset, so it asserts and releases on this clock, and
  // logic that reads the result as data never sees an asynchronous edge
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (seen),
    .q     (released)
  );

  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
