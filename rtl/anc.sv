module anc (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fir,
  input  logic        rst_fir_n,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        test_occ_sel,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [23:0] smp_in_data,
  input  logic [2:0]  smp_in_ch,
  input  logic        smp_in_valid,

  output logic [23:0] anc_out_data,
  output logic        anc_out_ch,
  output logic        anc_out_valid,

  output logic        cfg_clk,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq
);

  // clocks and resets
  logic clk_core_aon;
  logic clk_core_root;
  logic clk_cfg;
  logic clk_fir_aon;
  logic clk_fir_root;
  logic core_rst_n;
  logic cfg_rst_n;
  logic fir_rst_n;
  logic fir_rst_in_core_n;
  logic core_rst_in_fir_n;
  logic core_run;
  logic fir_run;
  logic core_wake;
  logic fir_wake;
  logic wake_to_core;
  logic wake_to_fir;

  // sample fifo
  logic        smp_push;
  logic [20:0] smp_wdata;
  logic        smp_space;
  logic        smp_valid;
  logic [20:0] smp_rdata;
  logic        smp_pop;

  // tap fifo
  logic        tap_push;
  logic [17:0] tap_wdata;
  logic        tap_full;
  logic        tap_valid;
  logic [17:0] tap_rdata;
  logic        tap_pop;

  // tap ram write port and bank swap
  logic        tw_en;
  logic [1:0]  tw_ram;
  logic        tw_half;
  logic [7:0]  tw_addr;
  logic [15:0] tw_data;
  logic        active_bank;
  logic        tap_init_done;
  logic        swap_check;
  logic        swap_parity;
  logic        swap_expected;
  logic        block_parity;
  logic        check_due;

  // subband stream
  logic        sb_valid;
  logic        sb_ready;
  logic [2:0]  sb_ch;
  logic [2:0]  sb_band;
  logic [15:0] sb_re;
  logic [15:0] sb_im;
  logic        sb_block_done;
  logic        sb_parity;
  logic        blk_last_pop;

  // weights to the transform
  logic        wts_ready;
  logic        wts_parity;
  logic        wts_rd_req;
  logic [8:0]  wts_rd_addr;
  logic        wts_rd_valid;
  logic [31:0] wts_rd_re;
  logic [31:0] wts_rd_im;
  logic        xform_done;

  // secondary-path ram port 0, clk_cfg
  logic        sp_en;
  logic        sp_we;
  logic [3:0]  sp_wmask;
  logic [7:0]  sp_addr;
  logic [31:0] sp_wdata;
  logic [31:0] sp_rdata;

  // configuration and status
  logic        cfg_adapt;
  logic        cfg_mute;
  logic [3:0]  cfg_mu;
  logic        fir_mute;
  logic        cfg_active;
  logic        core_init_done;
  logic [19:0] block_cycles;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;
  logic [15:0] swap_count;
  logic [15:0] drop_count_cfg;
  logic [15:0] overrun_count_cfg;
  logic [15:0] swap_count_cfg;
  logic        active_bank_cfg;
  logic        fir_init_done;
  logic        fir_init_done_cfg;

  // unit activity
  logic fir_busy;
  logic tapload_busy;
  logic cdc_fir_busy;
  logic cdc_core_busy;
  logic fbank_busy;
  logic nlms_busy;
  logic xform_busy;

  // a one-cycle handshake between units keeps the root gate open for the edge that takes it
  // a reset of the other domain also keeps the root gate open, so the units abandon their work
  assign core_run = fbank_busy | nlms_busy | xform_busy | cdc_core_busy | sb_block_done | blk_last_pop | wts_ready | xform_done | ~fir_rst_in_core_n;
  assign fir_run = fir_busy | tapload_busy | cdc_fir_busy | swap_check | ~core_rst_in_fir_n;

  // unit clock gates open in shift and during the domain's own reset, so every
  // register takes its reset on a clock edge even where the reset has no edge.
  // some gates are load enables, so the other domain's reset must not open them.
  logic gate_open_core;
  logic gate_open_cfg;
  logic gate_open_fir;

  assign gate_open_core = scan_en | ~core_rst_n;
  assign gate_open_cfg = scan_en | ~cfg_rst_n;
  assign gate_open_fir = scan_en | ~fir_rst_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  clkrst u_clkrst (
    .clk_core          (clk_core),
    .clk_fir           (clk_fir),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_occ_sel      (test_occ_sel),
    .rst_core_n        (rst_core_n),
    .rst_fir_n         (rst_fir_n),
    .core_run          (core_run),
    .fir_run           (fir_run),
    .wake_to_core      (wake_to_core),
    .wake_to_fir       (wake_to_fir),
    .clk_core_aon      (clk_core_aon),
    .clk_core_root     (clk_core_root),
    .clk_cfg           (clk_cfg),
    .clk_fir_aon       (clk_fir_aon),
    .clk_fir_root      (clk_fir_root),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .fir_rst_n         (fir_rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .core_rst_in_fir_n (core_rst_in_fir_n),
    .core_wake         (core_wake),
    .fir_wake          (fir_wake)
  );

  cdc u_cdc (
    .clk_core_root     (clk_core_root),
    .clk_fir_root      (clk_fir_root),
    .clk_cfg           (clk_cfg),
    .scan_en           (scan_en),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .fir_rst_n         (fir_rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .core_rst_in_fir_n (core_rst_in_fir_n),
    .core_wake         (core_wake),
    .fir_wake          (fir_wake),
    .cfg_active        (cfg_active),
    .smp_push          (smp_push),
    .smp_wdata         (smp_wdata),
    .smp_space         (smp_space),
    .smp_valid         (smp_valid),
    .smp_rdata         (smp_rdata),
    .smp_pop           (smp_pop),
    .tap_push          (tap_push),
    .tap_wdata         (tap_wdata),
    .tap_full          (tap_full),
    .tap_valid         (tap_valid),
    .tap_rdata         (tap_rdata),
    .tap_pop           (tap_pop),
    .wake_to_core      (wake_to_core),
    .wake_to_fir       (wake_to_fir),
    .cfg_mute          (cfg_mute),
    .fir_mute          (fir_mute),
    .drop_count        (drop_count),
    .overrun_count     (overrun_count),
    .swap_count        (swap_count),
    .active_bank       (active_bank),
    .fir_init_done     (fir_init_done),
    .drop_count_cfg    (drop_count_cfg),
    .overrun_count_cfg (overrun_count_cfg),
    .swap_count_cfg    (swap_count_cfg),
    .active_bank_cfg   (active_bank_cfg),
    .fir_init_done_cfg (fir_init_done_cfg),
    .core_busy         (cdc_core_busy),
    .fir_busy          (cdc_fir_busy)
  );

  fir u_fir (
    .clk_fir_aon   (clk_fir_aon),
    .clk_fir_root  (clk_fir_root),
    .rst_n         (fir_rst_n),
    .scan_en       (gate_open_fir),
    .smp_in_data   (smp_in_data),
    .smp_in_ch     (smp_in_ch),
    .smp_in_valid  (smp_in_valid),
    .anc_out_data  (anc_out_data),
    .anc_out_ch    (anc_out_ch),
    .anc_out_valid (anc_out_valid),
    .mute          (fir_mute),
    .smp_push      (smp_push),
    .smp_wdata     (smp_wdata),
    .smp_space     (smp_space),
    .tw_en         (tw_en),
    .tw_ram        (tw_ram),
    .tw_half       (tw_half),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .active_bank   (active_bank),
    .tap_init_done (tap_init_done),
    .swap_check    (swap_check),
    .swap_parity   (swap_parity),
    .swap_expected (swap_expected),
    .block_parity  (block_parity),
    .check_due     (check_due),
    .drop_count    (drop_count),
    .init_done     (fir_init_done),
    .busy          (fir_busy)
  );

  tapload u_tapload (
    .clk_fir_root  (clk_fir_root),
    .rst_n         (fir_rst_n),
    .scan_en       (gate_open_fir),
    .tap_valid     (tap_valid),
    .tap_rdata     (tap_rdata),
    .tap_pop       (tap_pop),
    .tw_en         (tw_en),
    .tw_ram        (tw_ram),
    .tw_half       (tw_half),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .active_bank   (active_bank),
    .init_done     (tap_init_done),
    .swap_check    (swap_check),
    .swap_parity   (swap_parity),
    .swap_expected (swap_expected),
    .block_parity  (block_parity),
    .check_due     (check_due),
    .overrun_count (overrun_count),
    .swap_count    (swap_count),
    .busy          (tapload_busy)
  );

  fbank u_fbank (
    .clk_core_root     (clk_core_root),
    .rst_n             (core_rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .scan_en           (gate_open_core),
    .smp_valid         (smp_valid),
    .smp_rdata         (smp_rdata),
    .smp_pop           (smp_pop),
    .sb_valid          (sb_valid),
    .sb_ready          (sb_ready),
    .sb_ch             (sb_ch),
    .sb_band           (sb_band),
    .sb_re             (sb_re),
    .sb_im             (sb_im),
    .sb_block_done     (sb_block_done),
    .sb_parity         (sb_parity),
    .blk_last_pop      (blk_last_pop),
    .busy              (fbank_busy)
  );

  nlms u_nlms (
    .clk_core_root (clk_core_root),
    .clk_cfg       (clk_cfg),
    .rst_n         (core_rst_n),
    .scan_en       (gate_open_core),
    .adapt         (cfg_adapt),
    .mu            (cfg_mu),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_ch         (sb_ch),
    .sb_band       (sb_band),
    .sb_re         (sb_re),
    .sb_im         (sb_im),
    .sb_block_done (sb_block_done),
    .sb_parity     (sb_parity),
    .wts_ready     (wts_ready),
    .wts_parity    (wts_parity),
    .wts_rd_req    (wts_rd_req),
    .wts_rd_addr   (wts_rd_addr),
    .wts_rd_valid  (wts_rd_valid),
    .wts_rd_re     (wts_rd_re),
    .wts_rd_im     (wts_rd_im),
    .xform_done    (xform_done),
    .sp_en         (sp_en),
    .sp_we         (sp_we),
    .sp_wmask      (sp_wmask),
    .sp_addr       (sp_addr),
    .sp_wdata      (sp_wdata),
    .sp_rdata      (sp_rdata),
    .init_done     (core_init_done),
    .busy          (nlms_busy)
  );

  xform u_xform (
    .clk_core_root     (clk_core_root),
    .rst_n             (core_rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .scan_en           (gate_open_core),
    .wts_ready         (wts_ready),
    .wts_parity        (wts_parity),
    .wts_rd_req        (wts_rd_req),
    .wts_rd_addr       (wts_rd_addr),
    .wts_rd_valid      (wts_rd_valid),
    .wts_rd_re         (wts_rd_re),
    .wts_rd_im         (wts_rd_im),
    .xform_done        (xform_done),
    .tap_push          (tap_push),
    .tap_wdata         (tap_wdata),
    .tap_full          (tap_full),
    .blk_last_pop      (blk_last_pop),
    .block_cycles      (block_cycles),
    .busy              (xform_busy)
  );

  regs u_regs (
    .clk_cfg           (clk_cfg),
    .rst_n             (cfg_rst_n),
    .scan_en           (gate_open_cfg),
    .core_wake         (core_wake),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .cfg_adapt         (cfg_adapt),
    .cfg_mute          (cfg_mute),
    .cfg_mu            (cfg_mu),
    .cfg_active        (cfg_active),
    .sp_en             (sp_en),
    .sp_we             (sp_we),
    .sp_wmask          (sp_wmask),
    .sp_addr           (sp_addr),
    .sp_wdata          (sp_wdata),
    .sp_rdata          (sp_rdata),
    .core_init_done    (core_init_done),
    .block_cycles      (block_cycles),
    .drop_count        (drop_count_cfg),
    .overrun_count     (overrun_count_cfg),
    .swap_count        (swap_count_cfg),
    .active_bank       (active_bank_cfg),
    .fir_init_done     (fir_init_done_cfg)
  );

endmodule
