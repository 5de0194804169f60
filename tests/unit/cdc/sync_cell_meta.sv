// Stands in for sync_cell in the unit benches. A first stage whose input
// changed less than 1 ns before the edge takes a random value, as a
// metastable flip-flop may, so that only Gray-coded buses cross intact.
module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  time  changed_at;

  initial begin
    changed_at = 0;
  end

  always @(d) begin
    changed_at = $time;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= ($time - changed_at < 1000) ? 1'($urandom_range(1, 0)) : d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
