logic        clk_core = 1'b0;
logic        clk_fir = 1'b0;
logic        rst_core_n = 1'b1;
logic        rst_fir_n = 1'b1;
logic        scan_clk = 1'b0;
logic        scan_en = 1'b0;
logic        test_mode = 1'b0;
logic        test_occ_sel = 1'b0;
logic [7:0]  scan_in = 8'h00;
logic [7:0]  scan_out;
logic [23:0] smp_in_data = 24'h0;
logic [2:0]  smp_in_ch = 3'h0;
logic        smp_in_valid = 1'b0;
logic [23:0] anc_out_data;
logic        anc_out_ch;
logic        anc_out_valid;
logic        cfg_clk;
logic        axi_awvalid = 1'b0;
logic        axi_awready;
logic [15:0] axi_awaddr = 16'h0;
logic        axi_wvalid = 1'b0;
logic        axi_wready;
logic [31:0] axi_wdata = 32'h0;
logic [3:0]  axi_wstrb = 4'h0;
logic        axi_bvalid;
logic        axi_bready = 1'b0;
logic [1:0]  axi_bresp;
logic        axi_arvalid = 1'b0;
logic        axi_arready;
logic [15:0] axi_araddr = 16'h0;
logic        axi_rvalid;
logic        axi_rready = 1'b0;
logic [31:0] axi_rdata;
logic [1:0]  axi_rresp;
logic        irq;

anc dut (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .clk_fir       (clk_fir),
  .rst_fir_n     (rst_fir_n),
  .scan_clk      (scan_clk),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .test_occ_sel  (test_occ_sel),
  .scan_in       (scan_in),
  .scan_out      (scan_out),
  .smp_in_data   (smp_in_data),
  .smp_in_ch     (smp_in_ch),
  .smp_in_valid  (smp_in_valid),
  .anc_out_data  (anc_out_data),
  .anc_out_ch    (anc_out_ch),
  .anc_out_valid (anc_out_valid),
  .cfg_clk       (cfg_clk),
  .axi_awvalid   (axi_awvalid),
  .axi_awready   (axi_awready),
  .axi_awaddr    (axi_awaddr),
  .axi_wvalid    (axi_wvalid),
  .axi_wready    (axi_wready),
  .axi_wdata     (axi_wdata),
  .axi_wstrb     (axi_wstrb),
  .axi_bvalid    (axi_bvalid),
  .axi_bready    (axi_bready),
  .axi_bresp     (axi_bresp),
  .axi_arvalid   (axi_arvalid),
  .axi_arready   (axi_arready),
  .axi_araddr    (axi_araddr),
  .axi_rvalid    (axi_rvalid),
  .axi_rready    (axi_rready),
  .axi_rdata     (axi_rdata),
  .axi_rresp     (axi_rresp),
  .irq           (irq)
);
