module nlms_ring #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   shift,
  input  logic [WIDTH-1:0]       din,
  output logic [DEPTH*WIDTH-1:0] entries
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (shift),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // din enters entry 0 and entry DEPTH-1 leaves
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      entries <= {entries[(DEPTH-1)*WIDTH-1:0], din};
    end
  end

endmodule
