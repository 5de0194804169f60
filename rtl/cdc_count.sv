module cdc_count (
  input  logic        fir_clk,
  input  logic        fir_rst_n,
  input  logic [15:0] count,
  output logic        changed,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic [15:0] count_cfg
);

  logic [15:0] gray;
  logic [15:0] gray_q;
  logic [15:0] gray_cfg;

  // gray code in the fir domain
  assign gray = count ^ (count >> 1);
  assign changed = gray != gray_q;

  always_ff @(posedge fir_clk or negedge fir_rst_n) begin
    if (!fir_rst_n) begin
      gray_q <= '0;
    end else begin
      gray_q <= gray;
    end
  end

  // bit by bit into clk_cfg
  for (genvar i = 0; i < 16; i++) begin : g_sync
    sync_cell u_sync (
      .clk   (cfg_clk),
      .rst_n (cfg_rst_n),
      .d     (gray_q[i]),
      .q     (gray_cfg[i])
    );
  end

  assign count_cfg[15] = gray_cfg[15];
  for (genvar i = 14; i >= 0; i--) begin : g_bin
    assign count_cfg[i] = count_cfg[i+1] ^ gray_cfg[i];
  end

endmodule
