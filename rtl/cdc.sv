module cdc (
  input  logic        clk_core_root,
  input  logic        clk_fir_root,
  input  logic        clk_cfg,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        fir_rst_n,
  input  logic        fir_rst_in_core_n,
  input  logic        core_rst_in_fir_n,
  input  logic        core_wake,
  input  logic        fir_wake,
  input  logic        cfg_active,

  input  logic        smp_push,
  input  logic [20:0] smp_wdata,
  output logic        smp_space,
  output logic        smp_valid,
  output logic [20:0] smp_rdata,
  input  logic        smp_pop,

  input  logic        tap_push,
  input  logic [17:0] tap_wdata,
  output logic        tap_full,
  output logic        tap_valid,
  output logic [17:0] tap_rdata,
  input  logic        tap_pop,

  output logic        wake_to_core,
  output logic        wake_to_fir,

  input  logic        cfg_mute,
  output logic        fir_mute,
  input  logic [15:0] drop_count,
  input  logic [15:0] overrun_count,
  input  logic [15:0] swap_count,
  input  logic        active_bank,
  input  logic        fir_init_done,
  output logic [15:0] drop_count_cfg,
  output logic [15:0] overrun_count_cfg,
  output logic [15:0] swap_count_cfg,
  output logic        active_bank_cfg,
  output logic        fir_init_done_cfg,

  output logic        core_busy,
  output logic        fir_busy
);

  logic clk_fir_cdc;
  logic clk_core_cdc;
  logic clk_cfg_cdc;
  logic fir_en;
  logic core_en;

  logic fir_fifo_rst_n;
  logic core_fifo_rst_n;
  logic cfg_status_rst_n;
  logic fir_gate_open;
  logic core_gate_open;
  logic cfg_gate_open;

  logic smp_pending;
  logic smp_rd_pending;
  logic tap_take;
  logic tap_rd_pending;
  logic tap_rd_take;

  logic drop_changed;
  logic overrun_changed;
  logic swap_changed;
  logic bank_q;
  logic init_done_q;
  logic status_changed;

  logic       fir_fresh;
  logic       core_fresh;
  logic       fir_event;
  logic [2:0] fir_hold;
  logic [2:0] core_hold;

  // a reset of either side clears both fifos
  assign fir_fifo_rst_n = fir_rst_n & core_rst_in_fir_n;
  assign core_fifo_rst_n = core_rst_n & fir_rst_in_core_n;
  assign cfg_status_rst_n = cfg_rst_n & fir_rst_in_core_n;

  // clock gates
  // each gate opens in shift and while its own side is in reset. the other
  // side's reset arrives here only through its synchronizer, so no enable
  // changes asynchronously to the gate's clock.
  assign fir_gate_open = scan_en | ~fir_fifo_rst_n;
  assign core_gate_open = scan_en | ~core_fifo_rst_n;
  assign cfg_gate_open = scan_en | ~cfg_status_rst_n;

  assign fir_en = fir_busy | fir_wake | smp_push | tap_pop;
  assign core_en = core_busy | core_wake | tap_push | smp_pop;

  clock_gate u_fir_gate (
    .clk     (clk_fir_root),
    .en      (fir_en),
    .test_en (fir_gate_open),
    .gclk    (clk_fir_cdc)
  );

  clock_gate u_core_gate (
    .clk     (clk_core_root),
    .en      (core_en),
    .test_en (core_gate_open),
    .gclk    (clk_core_cdc)
  );

  clock_gate u_cfg_gate (
    .clk     (clk_cfg),
    .en      (cfg_active),
    .test_en (cfg_gate_open),
    .gclk    (clk_cfg_cdc)
  );

  // fifos
  async_fifo #(
    .WIDTH (21)
  ) u_smp_fifo (
    .scan_en     (fir_gate_open),
    .wr_root_clk (clk_fir_root),
    .wr_clk      (clk_fir_cdc),
    .wr_rst_n    (fir_fifo_rst_n),
    .wr_push     (smp_push),
    .wr_data     (smp_wdata),
    .wr_full     (),
    .wr_space    (smp_space),
    .wr_pending  (smp_pending),
    .wr_take     (),
    .rd_clk      (clk_core_cdc),
    .rd_rst_n    (core_fifo_rst_n),
    .rd_pop      (smp_pop),
    .rd_valid    (smp_valid),
    .rd_data     (smp_rdata),
    .rd_pending  (smp_rd_pending),
    .rd_take     ()
  );

  async_fifo #(
    .WIDTH (18)
  ) u_tap_fifo (
    .scan_en     (core_gate_open),
    .wr_root_clk (clk_core_root),
    .wr_clk      (clk_core_cdc),
    .wr_rst_n    (core_fifo_rst_n),
    .wr_push     (tap_push),
    .wr_data     (tap_wdata),
    .wr_full     (tap_full),
    .wr_space    (),
    .wr_pending  (),
    .wr_take     (tap_take),
    .rd_clk      (clk_fir_cdc),
    .rd_rst_n    (fir_fifo_rst_n),
    .rd_pop      (tap_pop),
    .rd_valid    (tap_valid),
    .rd_data     (tap_rdata),
    .rd_pending  (tap_rd_pending),
    .rd_take     (tap_rd_take)
  );

  // fir status to clk_cfg
  cdc_count u_drop (
    .fir_clk   (clk_fir_cdc),
    .fir_rst_n (fir_rst_n),
    .count     (drop_count),
    .changed   (drop_changed),
    .cfg_clk   (clk_cfg_cdc),
    .cfg_rst_n (cfg_status_rst_n),
    .count_cfg (drop_count_cfg)
  );

  cdc_count u_overrun (
    .fir_clk   (clk_fir_cdc),
    .fir_rst_n (fir_rst_n),
    .count     (overrun_count),
    .changed   (overrun_changed),
    .cfg_clk   (clk_cfg_cdc),
    .cfg_rst_n (cfg_status_rst_n),
    .count_cfg (overrun_count_cfg)
  );

  cdc_count u_swap (
    .fir_clk   (clk_fir_cdc),
    .fir_rst_n (fir_rst_n),
    .count     (swap_count),
    .changed   (swap_changed),
    .cfg_clk   (clk_cfg_cdc),
    .cfg_rst_n (cfg_status_rst_n),
    .count_cfg (swap_count_cfg)
  );

  always_ff @(posedge clk_fir_cdc or negedge fir_rst_n) begin
    if (!fir_rst_n) begin
      bank_q <= 1'b0;
      init_done_q <= 1'b0;
    end else begin
      bank_q <= active_bank;
      init_done_q <= fir_init_done;
    end
  end

  sync_cell u_bank_sync (
    .clk   (clk_cfg_cdc),
    .rst_n (cfg_status_rst_n),
    .d     (bank_q),
    .q     (active_bank_cfg)
  );

  sync_cell u_init_sync (
    .clk   (clk_cfg_cdc),
    .rst_n (cfg_status_rst_n),
    .d     (init_done_q),
    .q     (fir_init_done_cfg)
  );

  assign status_changed = drop_changed | overrun_changed | swap_changed
                        | (active_bank != bank_q) | (fir_init_done != init_done_q);

  // mute runs on the root clock so that it is fresh whenever the fir unit runs
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_mute_sync (
    .clk   (clk_fir_root),
    .rst_n (fir_rst_n),
    .d     (cfg_mute),
    .q     (fir_mute)
  );

  // fir side wake and activity
  assign fir_event = tap_rd_take | status_changed;

  always_ff @(posedge clk_fir_cdc or negedge fir_rst_n) begin
    if (!fir_rst_n) begin
      fir_hold <= '0;
      wake_to_core <= 1'b0;
    end else begin
      if (fir_event) begin
        fir_hold <= 3'd7;
      end else if (fir_hold != 3'd0) begin
        fir_hold <= fir_hold - 3'd1;
      end
      wake_to_core <= smp_pending | fir_event | (fir_hold != 3'd0);
    end
  end

  always_ff @(posedge clk_fir_cdc or negedge fir_fifo_rst_n) begin
    if (!fir_fifo_rst_n) begin
      fir_fresh <= 1'b0;
    end else begin
      fir_fresh <= 1'b1;
    end
  end

  assign fir_busy = ~fir_fresh | smp_pending | status_changed | wake_to_core
                  | (fir_hold != 3'd0) | (tap_rd_pending & ~tap_valid);

  // core side wake and activity
  always_ff @(posedge clk_core_cdc or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold <= '0;
      wake_to_fir <= 1'b0;
    end else begin
      if (tap_take) begin
        core_hold <= 3'd7;
      end else if (core_hold != 3'd0) begin
        core_hold <= core_hold - 3'd1;
      end
      wake_to_fir <= tap_take | (core_hold != 3'd0);
    end
  end

  always_ff @(posedge clk_core_cdc or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n) begin
      core_fresh <= 1'b0;
    end else begin
      core_fresh <= 1'b1;
    end
  end

  assign core_busy = ~core_fresh | smp_rd_pending | smp_valid | wake_to_fir | (core_hold != 3'd0);

endmodule
