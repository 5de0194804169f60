`timescale 1ns / 1ps

module shift_tb;

  logic       clk_core = 1'b0;
  logic       clk_fir = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  anc dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .clk_fir      (clk_fir),
    .rst_fir_n    (1'b1),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_in_data  (24'd0),
    .smp_in_ch    (3'd0),
    .smp_in_valid (1'b0),
    .anc_out_data (),
    .anc_out_ch   (),
    .anc_out_valid(),
    .cfg_clk      (),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_awaddr   (16'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_bresp    (),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_araddr   (16'd0),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .axi_rdata    (),
    .axi_rresp    (),
    .irq          ()
  );

  // functional clocks keep running in test mode, as the tester rules ask
  always #5.952 clk_core = ~clk_core;
  always #6.7815 clk_fir = ~clk_fir;

  string stimulus_file;
  string response_file;
  int    stimulus;
  int    response;
  int    cycles;
  logic [7:0] bits;

  // scan_in changes and scan_out is read at the falling edge of a 40 ns
  // scan_clk; response line k holds scan_out after rising edge k
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("shift_tb: +stimulus= and +response= are required");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) begin
      $display("shift_tb: cannot open %s or %s", stimulus_file, response_file);
      $finish;
    end

    // OCC registers are reset while test_mode is low
    #100 test_mode = 1'b1;
    #100;

    cycles = 0;
    while ($fscanf(stimulus, "%h\n", bits) == 1) begin
      scan_in = bits;
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
      $fwrite(response, "%b\n", scan_out);
      cycles++;
    end
    $fclose(stimulus);
    $fclose(response);
    $display("shift_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule
