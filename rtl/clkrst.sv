module clkrst (
  input  logic clk_core,
  input  logic clk_fir,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic test_occ_sel,
  input  logic rst_core_n,
  input  logic rst_fir_n,
  input  logic core_run,
  input  logic fir_run,
  input  logic wake_to_core,
  input  logic wake_to_fir,
  output logic clk_core_aon,
  output logic clk_core_root,
  output logic clk_cfg,
  output logic clk_fir_aon,
  output logic clk_fir_root,
  output logic cfg_clk,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic fir_rst_n,
  output logic fir_rst_in_core_n,
  output logic core_rst_in_fir_n,
  output logic core_wake,
  output logic fir_wake
);

  logic cfg_divider;

  // on-chip clock controllers
  occ u_core_occ (
    .clk_func    (clk_core),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .capture_sel (~test_occ_sel),
    .root_en     (core_run | core_wake),
    .clk_out     (clk_core_aon),
    .clk_root    (clk_core_root)
  );

  occ u_fir_occ (
    .clk_func    (clk_fir),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .capture_sel (test_occ_sel),
    .root_en     (fir_run | fir_wake),
    .clk_out     (clk_fir_aon),
    .clk_root    (clk_fir_root)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk_core_aon),
    .test_mode (test_mode),
    .rst_in_n  (rst_core_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .test_mode (test_mode),
    .rst_in_n  (rst_core_n),
    .rst_n     (cfg_rst_n)
  );

  reset_sync u_fir_reset (
    .clk       (clk_fir_aon),
    .test_mode (test_mode),
    .rst_in_n  (rst_fir_n),
    .rst_n     (fir_rst_n)
  );

  // each domain sees the other enter and leave reset on its own clock
  reset_cross u_fir_reset_in_core (
    .clk       (clk_core_aon),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_in_n  (fir_rst_n),
    .rst_out_n (fir_rst_in_core_n)
  );

  reset_cross u_core_reset_in_fir (
    .clk       (clk_fir_aon),
    .rst_n     (fir_rst_n),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_in_fir_n)
  );

  // clk_cfg divider
  // held at 0 in shift, which gives clk_cfg its one capture pulse on the
  // second clk_core pulse
  always_ff @(posedge clk_core_aon or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= ~cfg_divider & ~scan_en;
    end
  end

  // clk_cfg runs at the clk_core rate during a reset, so every cfg register
  // sees edges while its reset is low
  clock_gate u_cfg_gate (
    .clk     (clk_core_aon),
    .en      (cfg_divider | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (clk_cfg)
  );

  assign cfg_clk = clk_cfg;

  // wake requests
  // both read 1 in reset. The root gates then stay open through a reset and
  // for two cycles after it, long enough for every unit to raise busy.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_core_wake_sync (
    .clk   (clk_core_aon),
    .rst_n (core_rst_n),
    .d     (wake_to_core),
    .q     (core_wake)
  );

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_fir_wake_sync (
    .clk   (clk_fir_aon),
    .rst_n (fir_rst_n),
    .d     (wake_to_fir),
    .q     (fir_wake)
  );

endmodule
