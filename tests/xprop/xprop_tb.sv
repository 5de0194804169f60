`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 11.904;
  localparam real FIR_PERIOD = 13.563;
  localparam int HANDSHAKE_LIMIT = 4000;
  localparam int INIT_LIMIT_US = 100;

  logic        clk_core = 1'b0;
  logic        clk_fir = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fir_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_occ_sel = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [23:0] smp_in_data = '0;
  logic [2:0]  smp_in_ch = '0;
  logic        smp_in_valid = 1'b0;
  logic [23:0] anc_out_data;
  logic        anc_out_ch;
  logic        anc_out_valid;
  logic        cfg_clk;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  // results
  `include "bench_results.svh"

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(FIR_PERIOD / 2.0);
      clk_fir = ~clk_fir;
    end
  end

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

  // unknown control outputs
  logic       checking = 1'b0;
  logic       cfg_started = 1'b0;
  int         unknown_events = 0;
  logic [7:0] control;

  assign control = {anc_out_valid, anc_out_ch, axi_awready, axi_wready, axi_arready, axi_bvalid,
                    axi_rvalid, irq};

  task automatic check_control;
    if (checking && (^control) === 1'bx) begin
      unknown_events = unknown_events + 1;
      if (unknown_events <= 20) begin
        $display("FAIL unknown control output at %0.3f ns: anc_out_valid %b anc_out_ch %b axi_awready %b axi_wready %b axi_arready %b axi_bvalid %b axi_rvalid %b irq %b",
                 $realtime, anc_out_valid, anc_out_ch, axi_awready, axi_wready, axi_arready,
                 axi_bvalid, axi_rvalid, irq);
      end
    end
    if (checking && cfg_started && cfg_clk !== 1'b0 && cfg_clk !== 1'b1) begin
      unknown_events = unknown_events + 1;
      if (unknown_events <= 20) begin
        $display("FAIL cfg_clk is %b at %0.3f ns", cfg_clk, $realtime);
      end
    end
  endtask

  always @(control or cfg_clk) begin
    #0;
    check_control();
  end

  always #1 check_control();

  always @(posedge cfg_clk) begin
    if (rst_core_n === 1'b1) begin
      cfg_started <= 1'b1;
    end
  end

  // traffic counts
  int out_valid_count = 0;
  int irq_high_count = 0;

  always @(posedge clk_fir) begin
    if (anc_out_valid === 1'b1) begin
      out_valid_count = out_valid_count + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (irq === 1'b1) begin
      irq_high_count = irq_high_count + 1;
    end
  end

  // axi4-lite master on cfg_clk
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output bit ok);
    int waited;
    bit address_done;
    bit data_done;
    ok = 1'b0;
    waited = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    @(posedge cfg_clk);
    axi_awaddr <= addr;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hf;
    axi_wvalid <= 1'b1;
    while (!(address_done && data_done) && waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    ok = waited < HANDSHAKE_LIMIT;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    @(posedge cfg_clk);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output bit ok);
    int waited;
    ok = 1'b0;
    waited = 0;
    data = 'x;
    @(posedge cfg_clk);
    axi_araddr <= addr;
    axi_arvalid <= 1'b1;
    while (waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (axi_arready === 1'b1) begin
        break;
      end
    end
    axi_arvalid <= 1'b0;
    while (axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    data = axi_rdata;
    ok = waited < HANDSHAKE_LIMIT;
    @(posedge cfg_clk);
  endtask

  // one sample period, channels 0 to 7
  task automatic sample_period(input int seed);
    for (int channel = 0; channel < 8; channel++) begin
      @(posedge clk_fir);
      smp_in_valid <= 1'b1;
      smp_in_ch <= channel[2:0];
      smp_in_data <= 24'(seed * 40503 + channel * 9973);
    end
    @(posedge clk_fir);
    smp_in_valid <= 1'b0;
  endtask

  initial begin
    #400000;
    $display("FAIL watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bit ok;
    logic [31:0] value;
    int waited_us;

    #2;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    #300;
    rst_fir_n = 1'b1;
    #97.1;
    rst_core_n = 1'b1;

    // both synchronized resets have released after four clk_cfg cycles
    #200;
    ok = cfg_started;
    report("cfg_clk_started", ok, "");
    checking = 1'b1;
    check_control();

    // bus traffic while the rams are cleared, then until both clears have finished
    axi_read(16'h0000, value, ok);
    report("axi_read_id", ok, $sformatf("(ID reads %h)", value));
    waited_us = 0;
    value = '0;
    while (value[1:0] != 2'b11 && waited_us < INIT_LIMIT_US) begin
      #1000;
      waited_us = waited_us + 1;
      axi_read(16'h0008, value, ok);
    end
    report("rams_cleared", value[1:0] == 2'b11, $sformatf("(STATUS reads %h after about %0d us)", value,
                                                          waited_us));
    axi_write(16'h0010, 32'h0000_0007, ok);
    report("axi_write_irq_enable", ok, "");
    axi_write(16'h0004, 32'h0000_0800, ok);
    report("axi_write_ctrl_unmute", ok, "");

    // sample periods 200 clk_fir cycles apart
    for (int period = 0; period < 4; period++) begin
      sample_period(period);
      repeat (192) @(posedge clk_fir);
    end
    axi_read(16'h0014, value, ok);
    report("axi_read_drop_count", ok, $sformatf("(DROP_COUNT reads %h)", value));
    axi_write(16'h000c, 32'h0000_0007, ok);
    report("axi_write_irq_clear", ok, "");
    #2000;

    report("anti_noise_samples", out_valid_count > 0, $sformatf("(%0d seen)", out_valid_count));
    report("control_outputs_known", unknown_events == 0,
           $sformatf("(%0d unknown events, %0d clk_cfg cycles with irq high)", unknown_events,
                     irq_high_count));
    finish();
  end

endmodule
